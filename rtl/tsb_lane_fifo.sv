// Lane FIFO of the vote crossbar: a head register with its queue request decoded, behind it clock-gated
// entries. An item goes straight to the head when the head is free and nothing waits before it, and only the
// two low bits of its crossing tag are kept. The FIFO
// holds SPARE items more than the lane's credits, and it returns a credit as soon as an item arrives while
// fewer than SPARE of the items it holds have been credited that way. The lane's credit loop then has
// SPARE cycles of slack when the crossbar holds its head, and a credited item still has its entry.
module tsb_lane_fifo (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clock_gate_test,
  input  logic                                 push,
  input  tsb_pkg::lane_item_t                  push_item,
  input  logic                                 pop,
  output logic                                 head_valid,
  output tsb_pkg::lane_head_t                  head,
  output logic [tsb_pkg::NUM_BANKS-1:0][1:0]   head_request,
  output logic                                 credit
);

  import tsb_pkg::*;

  localparam int SPARE = 1;
  localparam int ENTRIES = LANE_CREDITS - 1 + SPARE;
  localparam int LAST_ENTRY = ENTRIES - 1;
  localparam int PTR_BITS = $clog2(ENTRIES);
  localparam int FILL_BITS = $clog2(ENTRIES + 1);
  localparam int HELD_BITS = $clog2(ENTRIES + 2);
  localparam int EARLY_BITS = $clog2(SPARE + 1);

  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [FILL_BITS-1:0] stored;
  lane_head_t storage [ENTRIES];
  lane_head_t push_head;
  logic [ENTRIES-1:0] entry_clk;

  // routing of the incoming item
  logic head_free;
  logic from_input;
  logic from_storage;
  logic to_storage;

  assign push_head = {push_item.last, push_item.vote, push_item.bank, push_item.addr, push_item.mask,
                       push_item.tag[1:0]};

  assign head_free = !head_valid || pop;
  assign from_storage = head_free && (stored != '0);
  assign from_input = head_free && (stored == '0) && push;
  assign to_storage = push && !from_input;

  // Pointers. The fill count is formed for a held and for a free head, and the late head_free picks one.
  logic [FILL_BITS-1:0] stored_if_held;
  logic [FILL_BITS-1:0] stored_if_free;

  assign stored_if_held = stored + FILL_BITS'(push);
  assign stored_if_free = stored + FILL_BITS'(push && (stored != '0)) - FILL_BITS'(stored != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (to_storage) begin
        write_ptr <= (write_ptr == PTR_BITS'(LAST_ENTRY)) ? '0 : write_ptr + 1'b1;
      end
      if (from_storage) begin
        read_ptr <= (read_ptr == PTR_BITS'(LAST_ENTRY)) ? '0 : read_ptr + 1'b1;
      end
      stored <= head_free ? stored_if_free : stored_if_held;
    end
  end

  // Credits. A popped item that was credited early needs no credit, any other one does. With the credit
  // of this cycle unused, an item still owed a credit gets it early while fewer than SPARE are. The pop
  // arrives late from the arbiters, so both outcomes are formed beforehand and the pop picks one.
  logic [HELD_BITS-1:0]  held;
  logic [EARLY_BITS-1:0] early;
  logic [1:0]            credit_if;
  logic [1:0][EARLY_BITS-1:0] early_if;

  assign held = HELD_BITS'(head_valid) + HELD_BITS'(stored) + HELD_BITS'(push);

  for (genvar popped = 0; popped < 2; popped++) begin : g_credit
    logic                  pop_owed;
    logic [EARLY_BITS-1:0] early_after_pop;
    logic [HELD_BITS-1:0]  held_next;
    logic                  credit_early;

    assign pop_owed = popped && (early == '0);
    assign early_after_pop = early - EARLY_BITS'(popped && !pop_owed);
    assign held_next = held - HELD_BITS'(popped);
    assign credit_early = !pop_owed && (held_next > HELD_BITS'(early_after_pop))
                          && (early_after_pop < EARLY_BITS'(SPARE));
    assign credit_if[popped] = pop_owed || credit_early;
    assign early_if[popped] = early_after_pop + EARLY_BITS'(credit_early);
  end

  assign credit = pop ? credit_if[1] : credit_if[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
    end else begin
      early <= pop ? early_if[1] : early_if[0];
    end
  end

  // storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    lane_head_t entry_item;

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (to_storage && (write_ptr == PTR_BITS'(entry))),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_item <= push_head;
    end

    assign storage[entry] = entry_item;
  end

  // Head register. What it loads depends only on the stored items and the input, and the pop from
  // the arbiters only enables the load.
  logic       waiting;
  lane_head_t next_head;
  logic       next_valid;

  assign waiting = (stored != '0);
  assign next_head = waiting ? storage[read_ptr] : push_head;
  assign next_valid = waiting || push;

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
      assert (!(push && !pop && head_valid && (stored == FILL_BITS'(ENTRIES))));
      assert (!(pop && !head_valid));
    end
  end

endmodule
