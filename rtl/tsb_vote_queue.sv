// Vote queue of one bank for the crossings of one parity.
// It takes the crossbar's two outbound groups of its bank and the broadcast marker when their parity matches,
// and writes each into an entry of its own behind clock-gated storage. A marker that arrives in the same cycle
// as groups goes in ahead of them, and a marker that arrives at an empty queue is offered to the bank at once.
// Every popped entry and every slot that the bank dropped goes back to the crossbar as a registered credit,
// so a write never finds the queue full.
module tsb_vote_queue #(
  parameter int DEPTH = 4,
  parameter bit PARITY = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clock_gate_test,
  input  logic [1:0]                    slot_valid,
  input  tsb_pkg::vote_group_t [1:0]    slot_group,
  input  logic [1:0]                    slot_dropped,
  input  logic                          marker_valid,
  input  logic                          marker_parity,
  input  logic                          pop,
  output logic                          head_valid,
  output tsb_pkg::queue_entry_t         head,
  output logic                          marker_through,
  output logic [1:0]                    credit
);

  import tsb_pkg::*;

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  queue_entry_t          storage [DEPTH];

  // parity filter
  logic take_first;
  logic take_second;
  logic take_marker;

  assign take_first = slot_valid[0] && (slot_group[0].parity == PARITY);
  assign take_second = slot_valid[1] && (slot_group[1].parity == PARITY);
  assign take_marker = marker_valid && (marker_parity == PARITY);

  // Write places. The marker takes the write pointer's entry, and the groups follow it, the first slot
  // taking the first place. A marker entry keeps whatever group data the entry gets, since the bank reads
  // only its marker bit.
  logic                vote_first;
  logic                vote_second;
  logic [PTR_BITS-1:0] write_one;
  logic [PTR_BITS-1:0] write_two;
  logic [PTR_BITS-1:0] write_three;
  logic [PTR_BITS-1:0] vote_place;
  logic [PTR_BITS-1:0] vote_next;
  logic [1:0]          writes;

  assign vote_first = take_first || take_second;
  assign vote_second = take_first && take_second;
  assign write_one = step(write_ptr);
  assign write_two = step(write_one);
  assign write_three = step(write_two);
  assign vote_place = take_marker ? write_one : write_ptr;
  assign vote_next = take_marker ? write_two : write_one;
  assign writes = 2'(take_marker) + 2'(vote_first) + 2'(vote_second);

  // pointers, fill level and credits
  logic [1:0] dropped;

  assign dropped[0] = slot_dropped[0] && (slot_group[0].parity == PARITY);
  assign dropped[1] = slot_dropped[1] && (slot_group[1].parity == PARITY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 2'd0;
    end else begin
      unique case (writes)
        2'd0: write_ptr <= write_ptr;
        2'd1: write_ptr <= write_one;
        2'd2: write_ptr <= write_two;
        default: write_ptr <= write_three;
      endcase
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count <= count + COUNT_BITS'(writes) - COUNT_BITS'(pop);
      credit <= 2'(pop) + 2'(dropped[0]) + 2'(dropped[1]);
    end
  end

  // Storage. The two groups of a cycle land on neighbouring entries, so an even entry always takes the
  // first group when the first place is even and the second when it is odd, an odd entry the other way
  // round. The two writes are swapped once at the input instead of selected at every entry.
  if (DEPTH % 2 != 0) begin : g_depth_check
    $error("tsb_vote_queue needs an even DEPTH for its swapped writes");
  end

  vote_group_t first_group;
  vote_group_t even_group;
  vote_group_t odd_group;

  assign first_group = take_first ? slot_group[0] : slot_group[1];
  assign even_group = vote_place[0] ? slot_group[1] : first_group;
  assign odd_group = vote_place[0] ? first_group : slot_group[1];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_marker_write;
    logic         entry_first;
    logic         entry_second;
    logic         entry_clk;
    vote_group_t  entry_group;
    logic         entry_marker;

    assign entry_marker_write = take_marker && (write_ptr == PTR_BITS'(entry));
    assign entry_first = vote_first && (vote_place == PTR_BITS'(entry));
    assign entry_second = vote_second && (vote_next == PTR_BITS'(entry));

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_marker_write || entry_first || entry_second),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_marker <= entry_marker_write;
      entry_group <= (entry % 2 == 0) ? even_group : odd_group;
    end

    assign storage[entry] = {entry_marker, entry_group.addr, entry_group.first_mask, entry_group.union_mask,
                             entry_group.votes, entry_group.opposite};
  end

  assign head_valid = (count != '0);
  assign head = storage[read_ptr];

  // An empty queue hands an arriving marker straight to the bank, which saves the bank a cycle at every
  // crossing end. If the bank takes it, the entry is written and read at the same edge.
  assign marker_through = take_marker && (count == '0);

  // pointer step with wrap, so the depth need not be a power of two
  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // usage checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ((count + COUNT_BITS'(writes) - COUNT_BITS'(pop)) <= COUNT_BITS'(DEPTH));
      assert (!(pop && !head_valid && !marker_through));
    end
  end

endmodule
