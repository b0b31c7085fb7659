// Lane FIFO of the vote crossbar: a head register with its queue request decoded, behind it clock-gated
// entries. An item goes straight to the head when the head is free and nothing waits before it, so the
// head and the entries together hold LANE_CREDITS items, one for every credit of the lane.
module tsb_lane_fifo (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clock_gate_test,
  input  logic                                 push,
  input  tsb_pkg::lane_item_t                  push_item,
  input  logic                                 pop,
  output logic                                 head_valid,
  output tsb_pkg::lane_item_t                  head,
  output logic [tsb_pkg::NUM_BANKS-1:0][1:0]   head_request
);

  import tsb_pkg::*;

  localparam int ENTRIES = LANE_CREDITS - 1;
  localparam int LAST_ENTRY = ENTRIES - 1;

  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] stored;
  lane_item_t storage [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;

  // routing of the incoming item
  logic head_free;
  logic from_input;
  logic from_storage;
  logic to_storage;

  assign head_free = !head_valid || pop;
  assign from_storage = head_free && (stored != 3'd0);
  assign from_input = head_free && (stored == 3'd0) && push;
  assign to_storage = push && !from_input;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (to_storage) begin
        write_ptr <= (write_ptr == 3'(LAST_ENTRY)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (from_storage) begin
        read_ptr <= (read_ptr == 3'(LAST_ENTRY)) ? 3'd0 : read_ptr + 3'd1;
      end
      stored <= stored + {2'd0, to_storage} - {2'd0, from_storage};
    end
  end

  // storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    lane_item_t entry_item;

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (to_storage && (write_ptr == 3'(entry))),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_item <= push_item;
    end

    assign storage[entry] = entry_item;
  end

  // head register
  lane_item_t next_head;
  logic       next_valid;

  assign next_head = from_storage ? storage[read_ptr] : push_item;
  assign next_valid = from_storage || from_input;

  // The request names the bank and the parity queue, so the arbiters need no decode of the head.
  logic [NUM_BANKS-1:0][1:0] next_request;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_request
    assign next_request[bank][0] = next_valid && next_head.vote && (next_head.bank == 4'(bank)) && !next_head.tag[0];
    assign next_request[bank][1] = next_valid && next_head.vote && (next_head.bank == 4'(bank)) && next_head.tag[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_request <= '0;
    end else if (head_free) begin
      head_valid <= next_valid;
      head_request <= next_request;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= next_head;
    end
  end

  // credit check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(push && !pop && head_valid && (stored == 3'(ENTRIES))));
      assert (!(pop && !head_valid));
    end
  end

endmodule
