// Vote queue of one bank for the crossings of one parity.
// It takes the crossbar's two outbound votes of its bank and the broadcast marker when their crossing
// parity matches, writing up to two entries per cycle. Two votes of one cycle for the same bin share one
// entry as a pair, which the bank applies on one read. The crossbar counts our free entries, so a write
// never finds the queue full, and every popped entry and every entry saved by a pair goes back as a
// registered credit.
module tsb_vote_queue #(
  parameter int DEPTH = 4,
  parameter bit PARITY = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clock_gate_test,
  input  logic [1:0]                slot_valid,
  input  tsb_pkg::vote_t [1:0]      slot_vote,
  input  logic                      slot_same_bin,
  input  logic                      marker_valid,
  input  tsb_pkg::vote_t            marker_vote,
  input  logic                      pop,
  output logic                      head_valid,
  output tsb_pkg::vote_t            head,
  output logic                      head_pair,
  output logic [3:0]                head_second_mask,
  output logic [1:0]                credit
);

  import tsb_pkg::*;

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  vote_t                 storage [DEPTH];
  logic [DEPTH-1:0]      storage_pair;
  logic [3:0]            storage_second_mask [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  // parity filter
  logic  take_first;
  logic  take_second;
  logic  take_marker;
  logic  write_first;
  logic  write_second;
  logic  write_pair;
  vote_t first_vote;
  vote_t second_vote;

  assign take_first = slot_valid[0] && (slot_vote[0].tag[0] == PARITY);
  assign take_second = slot_valid[1] && (slot_vote[1].tag[0] == PARITY);
  assign take_marker = marker_valid && (marker_vote.tag[0] == PARITY);

  assign write_pair = take_first && take_second && slot_same_bin;
  assign write_first = take_first || take_second || take_marker;
  assign write_second = take_first && take_second && !slot_same_bin;

  always_comb begin
    if (take_first) begin
      first_vote = slot_vote[0];
    end else if (take_second) begin
      first_vote = slot_vote[1];
    end else begin
      first_vote = marker_vote;
    end
  end

  assign second_vote = slot_vote[1];

  // pointers and fill level
  logic [1:0]          write_count;
  logic [PTR_BITS-1:0] write_next;

  assign write_count = {write_second, write_first && !write_second};
  assign write_next = step(write_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 2'd0;
    end else begin
      if (write_second) begin
        write_ptr <= step(write_next);
      end else if (write_first) begin
        write_ptr <= write_next;
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count <= count + COUNT_BITS'(write_count) - COUNT_BITS'(pop);
      credit <= {pop && write_pair, pop != write_pair};
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_first;
    logic entry_second;

    assign entry_first = write_first && (write_ptr == PTR_BITS'(entry));
    assign entry_second = write_second && (write_next == PTR_BITS'(entry));

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_first || entry_second),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk[entry])
    );

    vote_t      entry_vote;
    logic       entry_pair;
    logic [3:0] entry_second_mask;

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_first) begin
        entry_vote <= first_vote;
      end else begin
        entry_vote <= second_vote;
      end
      entry_pair <= entry_first && write_pair;
      entry_second_mask <= second_vote.mask;
    end

    assign storage[entry] = entry_vote;
    assign storage_pair[entry] = entry_pair;
    assign storage_second_mask[entry] = entry_second_mask;
  end

  assign head_valid = (count != '0);
  assign head = storage[read_ptr];
  assign head_pair = storage_pair[read_ptr];
  assign head_second_mask = storage_second_mask[read_ptr];

  // pointer step with wrap, so the depth need not be a power of two
  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // usage checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(take_marker && (take_first || take_second)));
      assert ((count + COUNT_BITS'(write_count) - COUNT_BITS'(pop)) <= COUNT_BITS'(DEPTH));
      assert (!(pop && !head_valid));
    end
  end

endmodule
