// Vote queue of one bank for the crossings of one parity.
// It takes the crossbar's two outbound votes of its bank and the broadcast marker when their crossing
// parity matches, writing up to two entries per cycle. The crossbar counts our free entries, so a write
// never finds the queue full, and every pop returns one credit through a register.
module tsb_vote_queue #(
  parameter int DEPTH = 4,
  parameter bit PARITY = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clock_gate_test,
  input  logic [1:0]                slot_valid,
  input  tsb_pkg::vote_t [1:0]      slot_vote,
  input  logic                      marker_valid,
  input  tsb_pkg::vote_t            marker_vote,
  input  logic                      pop,
  output logic                      head_valid,
  output tsb_pkg::vote_t            head,
  output logic                      credit
);

  import tsb_pkg::*;

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  vote_t                 storage [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  // parity filter
  logic  take_first;
  logic  take_second;
  logic  take_marker;
  logic  write_first;
  logic  write_second;
  vote_t first_vote;
  vote_t second_vote;

  assign take_first = slot_valid[0] && (slot_vote[0].tag[0] == PARITY);
  assign take_second = slot_valid[1] && (slot_vote[1].tag[0] == PARITY);
  assign take_marker = marker_valid && (marker_vote.tag[0] == PARITY);

  assign write_first = take_first || take_second || take_marker;
  assign write_second = take_first && take_second;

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
  logic [1:0] write_count;

  assign write_count = {write_second, write_first && !write_second};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(write_count);
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(write_count) - COUNT_BITS'(pop);
      credit <= pop;
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_first;
    logic entry_second;

    assign entry_first = write_first && (write_ptr == PTR_BITS'(entry));
    assign entry_second = write_second && (write_ptr + 1'b1 == PTR_BITS'(entry));

    tsb_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_first || entry_second),
      .test_enable(clock_gate_test),
      .gated_clk  (entry_clk[entry])
    );

    vote_t entry_vote;

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_first) begin
        entry_vote <= first_vote;
      end else begin
        entry_vote <= second_vote;
      end
    end

    assign storage[entry] = entry_vote;
  end

  assign head_valid = (count != '0);
  assign head = storage[read_ptr];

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
