// Vote queue of one bank for the crossings of one parity.
// It takes the crossbar's two outbound votes of its bank and the broadcast marker when their parity matches.
// A vote for the bin of the newest entry, in the same crossing, joins that entry instead of taking a new one,
// so an entry is a group of votes that the bank applies on one read. The entry keeps the group's first mask,
// the first other mask, and how many votes the bank adds up to and including that second mask. Every popped
// entry and every joined vote goes back to the crossbar as a registered credit, so a write never finds the
// queue full.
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
  output logic                      head_marker,
  output logic [7:0]                head_addr,
  output logic                      head_later,
  output logic [3:0]                head_first_mask,
  output logic [3:0]                head_second_mask,
  output logic [2:0]                head_count,
  output logic [1:0]                credit
);

  import tsb_pkg::*;

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;

  // entries: the bin, set when the entry is written, and the group, which later votes extend
  logic [DEPTH-1:0]      entry_marker;
  logic [DEPTH-1:0][7:0] entry_addr;
  logic [DEPTH-1:0]      entry_later;
  logic [DEPTH-1:0][3:0] entry_first_mask;
  logic [DEPTH-1:0][3:0] entry_second_mask;
  logic [DEPTH-1:0][2:0] entry_count;
  logic [PTR_BITS-1:0]   newest_ptr;

  // parity filter
  logic       take_first;
  logic       take_second;
  logic       take_marker;
  logic [3:0] first_mask;
  logic [3:0] second_mask;

  assign take_first = slot_valid[0] && (slot_vote[0].tag[0] == PARITY);
  assign take_second = slot_valid[1] && (slot_vote[1].tag[0] == PARITY);
  assign take_marker = marker_valid && (marker_vote.tag[0] == PARITY);
  assign first_mask = slot_vote[0].mask;
  assign second_mask = slot_vote[1].mask;

  // The newest entry takes votes for its bin while it waits. The tag's second bit keeps crossing N + 2
  // apart from N, and a newest entry that the bank takes in this cycle is closed. A copy of the newest
  // entry stands beside the storage, so the join needs no second read port.
  logic       newest_open;
  logic       newest_marker;
  logic [7:0] newest_addr;
  logic       newest_later;
  logic [3:0] newest_first_mask;
  logic [3:0] newest_second_mask;
  logic [2:0] newest_count;

  assign newest_open = (count != '0) && !newest_marker && !(pop && (count == COUNT_BITS'(1)));

  logic first_joins;
  logic second_joins;
  logic pair_new;

  // A vote that would add a plane past the second mask opens an entry of its own. Dropped from a group,
  // it could be the one that completes four planes, which the stricter fire rule waits for.
  logic [3:0] middle_second_mask;
  logic first_fits;
  logic second_fits;

  assign first_fits = (newest_second_mask == 4'd0)
                    || ((first_mask & ~(newest_first_mask | newest_second_mask)) == 4'd0);
  assign second_fits = (middle_second_mask == 4'd0)
                     || ((second_mask & ~(newest_first_mask | middle_second_mask)) == 4'd0);

  assign first_joins = take_first && newest_open && first_fits && (newest_addr == slot_vote[0].addr)
                     && (newest_later == slot_vote[0].tag[1]);
  assign second_joins = take_second && newest_open && second_fits && (newest_addr == slot_vote[1].addr)
                      && (newest_later == slot_vote[1].tag[1]);

  // both slots for one bin of one crossing, with no entry to join, share a new one
  assign pair_new = take_first && take_second && !first_joins && !second_joins
                  && (slot_vote[0].addr == slot_vote[1].addr) && (slot_vote[0].tag[1] == slot_vote[1].tag[1]);

  // A vote that repeats the first mask adds one. Another mask becomes the second one if there is none
  // yet and adds one. Past the second mask the count no longer shows in any stub.
  logic [3:0] grown_second_mask;
  logic       first_adds;
  logic       second_adds;
  logic [3:0] grown_sum;
  logic [2:0] grown_count;

  assign first_adds = first_joins && ((first_mask == newest_first_mask) || (newest_second_mask == 4'd0));
  assign middle_second_mask = (first_joins && (newest_second_mask == 4'd0) && (first_mask != newest_first_mask))
                            ? first_mask : newest_second_mask;
  assign second_adds = second_joins && ((second_mask == newest_first_mask) || (middle_second_mask == 4'd0));
  assign grown_second_mask = (second_joins && (middle_second_mask == 4'd0) && (second_mask != newest_first_mask))
                           ? second_mask : middle_second_mask;
  assign grown_sum = {1'b0, newest_count} + 4'(first_adds) + 4'(second_adds);
  assign grown_count = grown_sum[3] ? 3'd7 : grown_sum[2:0];

  // new entries, the marker taking the first place
  logic                new_first;
  logic                new_second;
  logic                write_first;
  logic                write_second;
  logic [PTR_BITS-1:0] write_next;

  assign new_first = (take_first && !first_joins) || take_marker;
  assign new_second = take_second && !second_joins && !pair_new;
  assign write_first = new_first || new_second;
  assign write_second = new_first && new_second;
  assign write_next = step(write_ptr);

  logic       first_entry_marker;
  logic [7:0] first_entry_addr;
  logic       first_entry_later;
  logic [3:0] first_entry_mask;
  logic [3:0] first_entry_second_mask;
  logic [2:0] first_entry_count;

  always_comb begin
    first_entry_marker = 1'b0;
    first_entry_second_mask = 4'd0;
    first_entry_count = 3'd1;
    if (take_marker) begin
      first_entry_marker = 1'b1;
      first_entry_addr = 8'd0;
      first_entry_later = marker_vote.tag[1];
      first_entry_mask = 4'd0;
    end else if (new_first) begin
      first_entry_addr = slot_vote[0].addr;
      first_entry_later = slot_vote[0].tag[1];
      first_entry_mask = first_mask;
      if (pair_new) begin
        first_entry_second_mask = (second_mask != first_mask) ? second_mask : 4'd0;
        first_entry_count = 3'd2;
      end
    end else begin
      first_entry_addr = slot_vote[1].addr;
      first_entry_later = slot_vote[1].tag[1];
      first_entry_mask = second_mask;
    end
  end

  // pointers, fill level and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      newest_ptr <= '0;
      count <= '0;
      credit <= 2'd0;
    end else begin
      if (write_second) begin
        write_ptr <= step(write_next);
        newest_ptr <= write_next;
      end else if (write_first) begin
        write_ptr <= write_next;
        newest_ptr <= write_ptr;
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);
      credit <= 2'(pop) + 2'(first_joins) + 2'(second_joins || pair_new);
    end
  end

  // copy of the newest entry
  always_ff @(posedge clk) begin
    if (write_second) begin
      newest_marker <= 1'b0;
      newest_addr <= slot_vote[1].addr;
      newest_later <= slot_vote[1].tag[1];
      newest_first_mask <= second_mask;
      newest_second_mask <= 4'd0;
      newest_count <= 3'd1;
    end else if (write_first) begin
      newest_marker <= first_entry_marker;
      newest_addr <= first_entry_addr;
      newest_later <= first_entry_later;
      newest_first_mask <= first_entry_mask;
      newest_second_mask <= first_entry_second_mask;
      newest_count <= first_entry_count;
    end else if (first_joins || second_joins) begin
      newest_second_mask <= grown_second_mask;
      newest_count <= grown_count;
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_first;
    logic entry_second;
    logic entry_grows;
    logic bin_clk;
    logic group_clk;

    assign entry_first = write_first && (write_ptr == PTR_BITS'(entry));
    assign entry_second = write_second && (write_next == PTR_BITS'(entry));
    assign entry_grows = (first_joins || second_joins) && (newest_ptr == PTR_BITS'(entry));

    tsb_clock_gate u_bin_gate (
      .clk        (clk),
      .enable     (entry_first || entry_second),
      .test_enable(clock_gate_test),
      .gated_clk  (bin_clk)
    );

    logic       bin_marker;
    logic [7:0] bin_addr;
    logic       bin_later;
    logic [3:0] group_first_mask;
    logic [3:0] group_second_mask;
    logic [2:0] group_count;

    always_ff @(posedge bin_clk) begin
      if (entry_first) begin
        bin_marker <= first_entry_marker;
        bin_addr <= first_entry_addr;
        bin_later <= first_entry_later;
        group_first_mask <= first_entry_mask;
      end else begin
        bin_marker <= 1'b0;
        bin_addr <= slot_vote[1].addr;
        bin_later <= slot_vote[1].tag[1];
        group_first_mask <= second_mask;
      end
    end

    tsb_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (entry_first || entry_second || entry_grows),
      .test_enable(clock_gate_test),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (entry_first) begin
        group_second_mask <= first_entry_second_mask;
        group_count <= first_entry_count;
      end else if (entry_second) begin
        group_second_mask <= 4'd0;
        group_count <= 3'd1;
      end else begin
        group_second_mask <= grown_second_mask;
        group_count <= grown_count;
      end
    end

    assign entry_marker[entry] = bin_marker;
    assign entry_addr[entry] = bin_addr;
    assign entry_later[entry] = bin_later;
    assign entry_first_mask[entry] = group_first_mask;
    assign entry_second_mask[entry] = group_second_mask;
    assign entry_count[entry] = group_count;
  end

  // head
  assign head_valid = (count != '0);
  assign head_marker = entry_marker[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_later = entry_later[read_ptr];
  assign head_first_mask = entry_first_mask[read_ptr];
  assign head_second_mask = entry_second_mask[read_ptr];
  assign head_count = entry_count[read_ptr];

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
