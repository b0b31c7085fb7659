// Pair scheduler
//
// Once a crossing is complete on all four planes, the issue stage loads the running doublet count at the
// end of each plane pair, at once when idle or at the final beat of the crossing before. The doublets of
// the six pairs form one sequence in pair order, and beat m gives doublet 8m + l to lane l, so every lane
// keeps its own (a, b) position and only steps it by eight or, on entering a pair, splits its small offset
// into (a, b). The first beat copies the crossing into the loader's issue copy and releases its staging
// slot, the final beat carries the last flag on every lane, and a beat goes out only when every lane that
// gets an item holds a credit.
module tsb_pair_scheduler
  import tsb_pkg::*;
#(
  parameter int LANE_STAGES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [2:0]                       crossing_complete,
  input  logic [NUM_PLANES-1:0][2:0][3:0]  slot_count,
  output logic [5:0]                       oldest_crossing,
  output logic [1:0]                       head_slot,
  output logic                             release_head,
  output logic                             scheduler_busy,

  input  logic [NUM_LANES-1:0]             lane_credit,
  input  logic [NUM_LANES-1:0]             credit_return,

  output logic [NUM_LANES-1:0]             command_valid,
  output logic [NUM_LANES-1:0]             command_vote,
  output logic                             command_last,
  output logic [NUM_LANES-1:0][2:0]        command_pair,
  output logic [NUM_LANES-1:0][2:0]        command_lower,
  output logic [NUM_LANES-1:0][2:0]        command_upper,
  output logic [TAG_BITS-1:0]              item_tag
);

  function automatic logic [1:0] ring_slot(logic [1:0] head, logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, head} + {1'b0, offset};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // lower and upper plane of each pair
  function automatic logic [1:0] lower_plane(int pair);
    return (pair < 3) ? 2'd0 : ((pair < 5) ? 2'd1 : 2'd2);
  endfunction

  function automatic logic [1:0] upper_plane(int pair);
    return (pair == 0) ? 2'd1 : (((pair == 1) || (pair == 3)) ? 2'd2 : 2'd3);
  endfunction

  // offset below eight split into (a, b) for a row length of radix
  function automatic logic [5:0] split_offset(logic [2:0] offset, logic [3:0] radix);
    if (radix == 4'd0) begin
      return 6'd0;
    end
    return {3'({1'b0, offset} / radix), 3'({1'b0, offset} % radix)};
  endfunction

  // (a, b) moved on by eight doublets
  function automatic logic [5:0] step_position(logic [2:0] row, logic [2:0] column, logic [3:0] radix);
    logic [3:0] moved;
    if (radix == 4'd0) begin
      return 6'd0;
    end
    moved = {1'b0, column} + 4'd8;
    return {3'(row + 3'(moved / radix)), 3'(moved % radix)};
  endfunction

  // staging ring, which moves on at the first beat, and the tag of the issued crossing
  logic [TAG_BITS-1:0] crossing;
  logic [5:0]          oldest;
  logic [1:0]          head;
  logic                beat_fire;
  logic                beat_first;
  logic                beat_final;
  logic                issue_done;

  assign release_head = beat_fire && beat_first;
  assign issue_done = beat_fire && beat_final;
  assign oldest_crossing = oldest;
  assign head_slot = head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
      oldest <= '0;
      head <= '0;
    end else begin
      if (issue_done) begin
        crossing <= crossing + 1'b1;
      end
      if (release_head) begin
        oldest <= oldest + 6'd1;
        head <= ring_slot(head, 2'd1);
      end
    end
  end

  // next crossing to issue and its doublet count per pair
  logic                 issue_valid;
  logic                 issue_load;
  logic [1:0]           candidate_slot;
  logic                 candidate_ready;
  logic [2:0][6:1][8:0] slot_end;
  logic [2:0][5:0]      slot_final_beat;

  assign candidate_slot = ring_slot(head, {1'b0, issue_valid && beat_first});
  assign candidate_ready = crossing_complete[candidate_slot];
  assign scheduler_busy = issue_valid;
  assign issue_load = candidate_ready && (!issue_valid || issue_done);

  // Pair ends and the final beat are formed for every slot from its counts alone, so the choice of the
  // candidate slot (which depends on the beat counter) only selects among finished values.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [5:0][8:0] size;
      logic [8:0]      end_two;
      logic [8:0]      end_four;
      logic [8:0]      last_index;
      logic [2:0]      unused_low;
      logic            empty;
      empty = 1'b1;
      for (int k = 0; k < NUM_PAIRS; k++) begin
        size[k] = 9'(slot_count[lower_plane(k)][j] * slot_count[upper_plane(k)][j]);
        empty &= slot_count[lower_plane(k)][j] == 4'd0 || slot_count[upper_plane(k)][j] == 4'd0;
      end
      end_two = size[0] + size[1];
      end_four = end_two + (size[2] + size[3]);
      slot_end[j][1] = size[0];
      slot_end[j][2] = end_two;
      slot_end[j][3] = end_two + size[2];
      slot_end[j][4] = end_four;
      slot_end[j][5] = end_four + size[4];
      slot_end[j][6] = end_four + (size[4] + size[5]);
      // the decrement sits beside the first sums instead of after the total
      last_index = end_four + (size[4] + size[5] - 9'd1);
      {slot_final_beat[j], unused_low} = empty ? 9'd0 : last_index;
    end
  end

  // issue stage
  logic [6:1][8:0]  pair_end;
  logic [3:1][3:0]  issue_count;
  logic [5:0]       beat;
  logic [5:0]       final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (issue_load) begin
        issue_valid <= 1'b1;
        beat <= '0;
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end else if (beat_fire) begin
        beat <= beat + 6'd1;
      end
    end
  end

  // beat copy per lane
  // Each lane compares its own copy of the beat counter with the six pair ends, so the counter does not
  // drive some fifty comparators through a buffer tree. The keep attribute holds the copies apart.
  logic [NUM_LANES-1:0][5:0] lane_beat;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_beat
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_beat[l] <= '0;
      end else if (issue_load) begin
        lane_beat[l] <= '0;
      end else if (beat_fire && !issue_done) begin
        lane_beat[l] <= lane_beat[l] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      for (int p = 1; p < NUM_PLANES; p++) begin
        issue_count[p] <= slot_count[p][candidate_slot];
      end
      pair_end <= slot_end[candidate_slot];
      final_beat <= slot_final_beat[candidate_slot];
    end
  end

  assign beat_first = beat == 6'd0;
  assign beat_final = beat == final_beat;

  // lane assignment of the beat
  logic [NUM_LANES-1:0][6:1] passed;
  logic [NUM_LANES-1:0]      in_range;
  logic [NUM_LANES-1:0][2:0] lane_pair;
  logic [NUM_LANES-1:0][2:0] next_lower;
  logic [NUM_LANES-1:0][2:0] next_upper;
  logic [NUM_LANES-1:0][2:0] held_pair;
  logic [NUM_LANES-1:0][2:0] held_lower;
  logic [NUM_LANES-1:0][2:0] held_upper;
  logic [NUM_LANES-1:0]      needs_item;
  logic [NUM_LANES-1:0][3:0] credit;
  logic [NUM_LANES-1:0]      credit_ok;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [2:0] pair_count;
      logic [2:0] start_low;
      logic [3:0] radix;
      logic [5:0] split;
      logic [5:0] stepped;
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        passed[l][j] = (pair_end[j][8:3] < lane_beat[l]) || (pair_end[j][8:3] == lane_beat[l] && pair_end[j][2:0] <= 3'(l));
      end
      in_range[l] = !passed[l][6];
      pair_count = 3'd0;
      for (int j = 1; j < NUM_PAIRS; j++) begin
        pair_count = pair_count + {2'd0, passed[l][j]};
      end
      lane_pair[l] = pair_count;
      start_low = 3'd0;
      radix = 4'd0;
      for (int k = 0; k < NUM_PAIRS; k++) begin
        if (pair_count == 3'(k)) begin
          start_low = (k == 0) ? 3'd0 : pair_end[k][2:0];
          radix = issue_count[upper_plane(k)];
        end
      end
      split = split_offset(3'(l) - start_low, radix);
      stepped = step_position(held_lower[l], held_upper[l], radix);
      if (lane_beat[l] == 6'd0 || pair_count != held_pair[l]) begin
        next_lower[l] = split[5:3];
        next_upper[l] = split[2:0];
      end else begin
        next_lower[l] = stepped[5:3];
        next_upper[l] = stepped[2:0];
      end
      needs_item[l] = in_range[l] || beat_final;
      credit_ok[l] = !needs_item[l] || credit[l] != 4'd0;
    end
  end

  assign beat_fire = issue_valid && (&credit_ok);

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      held_pair <= lane_pair;
      held_lower <= next_lower;
      held_upper <= next_upper;
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        credit[l] <= 4'(LANE_CREDITS);
      end
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        credit[l] <= credit[l] - {3'd0, beat_fire && needs_item[l]} + {3'd0, lane_credit[l]} + {3'd0, credit_return[l]};
      end
    end
  end

  // command registers
  logic [TAG_BITS-1:0]                  command_tag;
  logic [LANE_STAGES-1:0][TAG_BITS-1:0] tag_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        command_valid[l] <= beat_fire && needs_item[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire) begin
      command_vote <= in_range;
      command_last <= beat_final;
      command_pair <= lane_pair;
      command_lower <= next_lower;
      command_upper <= next_upper;
      command_tag <= crossing;
    end
  end

  // tag beside the lanes, which all run in step
  always_ff @(posedge clk) begin
    tag_delay[0] <= command_tag;
    for (int s = 1; s < LANE_STAGES; s++) begin
      tag_delay[s] <= tag_delay[s - 1];
    end
  end

  assign item_tag = tag_delay[LANE_STAGES-1];

endmodule
