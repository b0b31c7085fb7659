// Vote queue of one bank for the crossings of one parity.
// It takes the crossbar's two outbound groups of its bank and the broadcast marker when their parity matches,
// and writes each into an entry of its own behind clock-gated storage. Every popped entry and every slot that
// the bank dropped goes back to the crossbar as a registered credit, so a write never finds the queue full.
module tsb_vote_queue #(
  parameter int DEPTH = 4,
  parameter bit PARITY = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clock_gate_test,
  input  logic [1:0]                    slot_valid,
  input  tsb_pkg::vote_group_t [1:0]    slot_group,
  input  logic                          slot_dropped,
  input  logic                          marker_valid,
  input  logic                          marker_parity,
  input  logic                          pop,
  output logic                          head_valid,
  output tsb_pkg::queue_entry_t         head,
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

  // New entries, the marker or the first slot taking the first place. A marker entry keeps whatever
  // group data the slots carry, since the bank reads only its marker bit.
  logic                write_first;
  logic                write_second;
  logic [PTR_BITS-1:0] write_next;

  assign write_first = take_first || take_second || take_marker;
  assign write_second = take_first && take_second;
  assign write_next = step(write_ptr);

  // pointers, fill level and credits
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
      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);
      credit <= 2'(pop) + 2'(slot_dropped && (slot_group[1].parity == PARITY));
    end
  end

  // Storage. An even entry always takes the first of the cycle's writes when the write pointer is even and
  // the second when it is odd, an odd entry the other way round, so the two writes are swapped once at the
  // input instead of selected at every entry.
  if (DEPTH % 2 != 0) begin : g_depth_check
    $error("tsb_vote_queue needs an even DEPTH for its swapped writes");
  end

  vote_group_t first_group;
  vote_group_t even_group;
  vote_group_t odd_group;

  assign first_group = take_first ? slot_group[0] : slot_group[1];
  assign even_group = write_ptr[0] ? slot_group[1] : first_group;
  assign odd_group = write_ptr[0] ? first_group : slot_group[1];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_first;
    logic         entry_second;
    logic         entry_clk;
    vote_group_t  entry_group;
    logic         entry_marker;

    assign entry_first = write_first && (write_ptr == PTR_BITS'(entry));
    assign entry_second = write_second && (write_next == PTR_BITS'(entry));

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_first || entry_second),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_marker <= entry_first && take_marker;
      entry_group <= (entry % 2 == 0) ? even_group : odd_group;
    end

    assign storage[entry] = {entry_marker, entry_group.addr, entry_group.first_mask, entry_group.union_mask,
                             entry_group.votes, entry_group.opposite};
  end

  assign head_valid = (count != '0);
  assign head = storage[read_ptr];

  // pointer step with wrap, so the depth need not be a power of two
  function automatic logic [PTR_BITS-1:0] step(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // usage checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(take_marker && (take_first || take_second)));
      assert ((count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop)) <= COUNT_BITS'(DEPTH));
      assert (!(pop && !head_valid));
    end
  end

endmodule
