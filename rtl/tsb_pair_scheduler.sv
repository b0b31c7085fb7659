// Pair scheduler
//
// Once a crossing is complete on all four planes, the issue stage loads the running doublet count at the end of
// each plane pair, and position 8m + l of beat m goes to lane l. Every lane keeps its own (a, b) and only steps it
// by eight or, on entering a pair, splits its small offset into (a, b). A crossing takes at least one item on
// every lane, and its last item on a lane carries the last flag. The following crossing starts on lane 0 of the
// next beat or, when the current one ends within lanes 0 to 3, on lane 4 of its final beat.
module tsb_pair_scheduler
  import tsb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clock_gate_test,

  input  logic [1:0]                       crossing_complete,
  input  logic [NUM_PLANES-1:0][1:0][3:0]  candidate_count,
  input  logic [NUM_PLANES-1:0][2:0][3:0]  ahead_count,
  output logic [5:0]                       oldest_crossing,
  output logic [2:0]                       head_slot,
  output logic                             release_head,
  output logic                             straddle_start,
  output logic                             scheduler_busy,

  input  logic [NUM_LANES-1:0]             lane_credit,
  input  logic [NUM_LANES-1:0]             credit_return,

  output logic [NUM_LANES-1:0]             command_valid,
  output logic [NUM_LANES-1:0]             command_vote,
  output logic [NUM_LANES-1:0]             command_last,
  output logic [NUM_LANES-1:0][2:0]        command_pair,
  output logic [NUM_LANES-1:0][2:0]        command_lower,
  output logic [NUM_LANES-1:0][2:0]        command_upper,
  output logic [NUM_LANES-1:0][2:0]        command_lower_y,
  output logic [NUM_LANES-1:0][2:0]        command_upper_y,
  output logic [NUM_LANES-1:0][2:0]        command_lower_plane,
  output logic [NUM_LANES-1:0][2:0]        command_upper_plane
);

  // lower and upper plane of each pair
  function automatic logic [1:0] lower_plane(int pair);
    return (pair < 3) ? 2'd0 : ((pair < 5) ? 2'd1 : 2'd2);
  endfunction

  function automatic logic [1:0] upper_plane(int pair);
    return (pair == 0) ? 2'd1 : (((pair == 1) || (pair == 3)) ? 2'd2 : 2'd3);
  endfunction

  // a position, counted from the current beat, at or below a lane: passed, or within the beat and low enough
  function automatic logic reached(logic passed, logic near, logic [2:0] low, logic [2:0] lane);
    return passed || (near && low <= lane);
  endfunction

  // product of two counts of at most eight, with a count of eight as a shift
  function automatic logic [6:0] pair_size(logic [3:0] lower, logic [3:0] upper);
    logic [6:0] low_product;
    low_product = 7'(lower[2:0] * upper[2:0]);
    return low_product | (lower[3] ? {upper[3:0], 3'd0} : 7'd0) | (upper[3] ? {lower[3:0], 3'd0} : 7'd0);
  endfunction

  // a length that ends within lanes 0 to 3 of a beat, from lane 0 or from lane 4
  function automatic logic ends_low(logic [2:0] length);
    return length[2:0] != 3'd0 && !(length[2] && length[1:0] != 2'd0);
  endfunction

  function automatic logic ends_high(logic [2:0] length);
    return length[2:0] == 3'd0 || (length[2] && length[1:0] != 2'd0);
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

  // staging ring, which moves on at the first beat of a crossing
  logic [5:0] oldest;
  logic [2:0] head;
  logic       beat_fire;
  logic       beat_first;
  logic       beat_final;
  logic       issue_done;
  logic       straddle;

  assign release_head = beat_fire && (beat_first || straddle);
  assign straddle_start = beat_fire && straddle;
  assign issue_done = beat_fire && beat_final;
  assign oldest_crossing = oldest;
  assign head_slot = head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
      head <= '0;
    end else if (release_head) begin
      oldest <= oldest + 6'd1;
      head <= head + 3'd1;
    end
  end

  // next crossing to issue and its doublet count per pair
  logic                 issue_valid;
  logic                 next_valid;
  logic                 candidate_slot;
  logic                 candidate_ready;
  logic [1:0][6:1][8:0] slot_end;
  logic [1:0][8:0]      slot_length;
  logic [1:0][8:0]      slot_last_round;
  logic [1:0][5:0]      slot_final_beat;
  logic [1:0]           slot_ends_low;
  logic [1:0]           slot_last_near;

  // The head, or the crossing behind it while the head is in its first beat or waits as the following one.
  assign candidate_slot = issue_valid && (beat_first || next_valid);
  assign candidate_ready = crossing_complete[candidate_slot];
  assign scheduler_busy = issue_valid;

  // pair sizes of both candidates, registered from the counts' next state
  logic [2:0][5:0][6:0] ahead_size;
  logic [1:0][5:0][6:0] candidate_size;

  for (genvar r = 0; r < 3; r++) begin : g_ahead
    for (genvar k = 0; k < NUM_PAIRS; k++) begin : g_pair
      assign ahead_size[r][k] = pair_size(ahead_count[lower_plane(k)][r], ahead_count[upper_plane(k)][r]);
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      candidate_size <= ahead_size[2:1];
    end else begin
      candidate_size <= ahead_size[1:0];
    end
  end

  // Pair ends are formed for both candidates, so the choice (which depends on the beat counter) only selects
  // among finished values. A crossing takes at least eight positions, and the decrements sit beside the first
  // sums instead of after the total.
  for (genvar j = 0; j < 2; j++) begin : g_candidate
    logic [5:0][6:0] pair_sizes;
    logic [5:0][8:0] size;
    logic [6:1][8:0] ends;
    logic [8:0]      end_two;
    logic [8:0]      end_four;
    logic [8:0]      total;
    logic [8:0]      last_index;
    logic [5:0]      last_beat;
    logic [2:0]      unused_low;
    logic [8:0]      beyond_eight;
    logic            short;

    assign pair_sizes = candidate_size[j];

    always_comb begin
      for (int k = 0; k < NUM_PAIRS; k++) begin
        size[k] = {2'd0, pair_sizes[k]};
      end
    end

    assign end_two = size[0] + size[1];
    assign end_four = end_two + (size[2] + size[3]);
    assign ends[1] = size[0];
    assign ends[2] = end_two;
    assign ends[3] = end_two + size[2];
    assign ends[4] = end_four;
    assign ends[5] = end_four + size[4];
    assign ends[6] = end_four + (size[4] + size[5]);
    assign total = ends[6];
    assign last_index = end_four + (size[4] + size[5] - 9'd1);
    assign beyond_eight = end_four + (size[4] + size[5] - 9'd8);
    assign {last_beat, unused_low} = last_index;
    assign short = total[8:4] == 5'd0 && (!total[3] || total[2:0] == 3'd0);

    assign slot_end[j] = ends;
    assign slot_length[j] = short ? 9'd8 : total;
    assign slot_last_round[j] = short ? 9'd0 : beyond_eight;
    assign slot_final_beat[j] = short ? 6'd0 : last_beat;
    assign slot_ends_low[j] = !short && ends_low(total[2:0]);
    // the last round lies within the first beat when the crossing is shorter than sixteen positions
    assign slot_last_near[j] = total[8:4] == 5'd0;
  end

  // the candidate that the issue stage would take
  logic [6:1][8:0]  chosen_end;
  logic [8:0]       chosen_length;
  logic [3:1][3:0]  chosen_count;
  logic [1:0][3:0]  unused_plane_counts;

  assign chosen_end = candidate_slot ? slot_end[1] : slot_end[0];
  assign chosen_length = candidate_slot ? slot_length[1] : slot_length[0];

  // plane 0 is never the upper plane of a pair
  assign unused_plane_counts = candidate_count[0];

  for (genvar p = 1; p < NUM_PLANES; p++) begin : g_chosen
    assign chosen_count[p] = candidate_slot ? candidate_count[p][1] : candidate_count[p][0];
  end

  // following crossing, held ready so that it can start within the final beat of the current one
  logic [6:1][8:0]      next_end;
  logic [8:0]           next_length;
  logic [3:1][3:0]      next_count;
  logic                 next_load;

  // The following crossing is loaded while the current one is issued, and again in the cycle where it moves
  // on to the issue stage, so that a short crossing is followed by a start on lane 4 too. A crossing in its
  // first beat still holds the head, and the one behind the following crossing then waits a cycle.
  assign next_load = issue_valid && candidate_ready && (next_valid ? issue_done && !beat_first : !issue_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (issue_done) begin
      next_valid <= 1'b0;
    end
  end

  logic next_clock;

  tsb_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_load),
    .test_enable(clock_gate_test),
    .gated_clk  (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_end <= chosen_end;
    next_length <= chosen_length;
    next_count <= chosen_count;
  end

  // issue stage
  // A crossing occupies positions from its start (0 or 4) up to its finish, which is its length plus the start.
  // The pair ends, the finish and the last round are kept as positions counted from the current beat, eight
  // fewer at every beat, so each lane compares them with its own number only.
  logic [6:1][9:0]  pair_rest;
  logic [6:1]       pair_near;
  logic [3:1][3:0]  issue_count;
  logic             start_high;
  logic [9:0]       finish_rest;
  logic             finish_near;
  logic [9:0]       last_rest;
  logic             last_near;
  logic [6:1][9:0]  next_pair_rest;
  logic [9:0]       next_finish_rest;
  logic [9:0]       next_last_rest;
  logic [5:0]       final_beat;
  logic             straddle_ok;
  logic [5:0]       beat;
  logic             load_next;
  logic             load_direct;
  logic             load_any;
  logic [5:0]       load_beat;

  assign load_next = issue_done && next_valid;
  assign load_direct = candidate_ready && (!issue_valid || (issue_done && !next_valid));
  assign load_any = load_next || load_direct;
  assign load_beat = straddle ? 6'd1 : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      beat <= '0;
    end else begin
      if (load_any) begin
        issue_valid <= 1'b1;
        beat <= load_beat;
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end else if (beat_fire) begin
        beat <= beat + 6'd1;
      end
    end
  end

  // A crossing that starts on lane 4 has every position moved on by four, and its first beat is beat 1.
  // Whether a position lies within the current beat is kept in a flop beside it, so that the lanes' compares
  // start from flops. A step of one beat brings a position within the beat when its beat count is one.
  always_comb begin
    for (int j = 1; j <= NUM_PAIRS; j++) begin
      next_pair_rest[j] = {1'b0, next_end[j]} - (straddle ? 10'd4 : 10'd0);
    end
    next_finish_rest = {1'b0, next_length} - (straddle ? 10'd4 : 10'd0);
    next_last_rest = {1'b0, next_length} - (straddle ? 10'd12 : 10'd8);
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        pair_near[j] <= next_pair_rest[j][8:3] == 6'd0;
      end
      finish_near <= next_finish_rest[8:3] == 6'd0;
      last_near <= next_last_rest[8:3] == 6'd0;
    end else if (load_direct) begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        pair_near[j] <= chosen_end[j][8:3] == 6'd0;
      end
      finish_near <= chosen_length[8:3] == 6'd0;
      last_near <= slot_last_near[candidate_slot];
    end else if (beat_fire && !issue_done) begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        pair_near[j] <= pair_rest[j][8:3] == 6'd1;
      end
      finish_near <= finish_rest[8:3] == 6'd1;
      last_near <= last_rest[8:3] == 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        pair_rest[j] <= next_pair_rest[j];
      end
      finish_rest <= next_finish_rest;
      last_rest <= next_last_rest;
      final_beat <= 6'((straddle ? next_length + 9'd3 : next_length - 9'd1) >> 3);
      straddle_ok <= straddle ? ends_high(next_length[2:0]) : ends_low(next_length[2:0]);
      start_high <= straddle;
      issue_count <= next_count;
    end else if (load_direct) begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        pair_rest[j] <= {1'b0, chosen_end[j]};
      end
      finish_rest <= {1'b0, chosen_length};
      last_rest <= {1'b0, slot_last_round[candidate_slot]};
      final_beat <= slot_final_beat[candidate_slot];
      straddle_ok <= slot_ends_low[candidate_slot];
      start_high <= 1'b0;
      issue_count <= chosen_count;
    end else if (beat_fire && !issue_done) begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        pair_rest[j] <= pair_rest[j] - 10'd8;
      end
      finish_rest <= finish_rest - 10'd8;
      last_rest <= last_rest - 10'd8;
    end
  end

  assign beat_first = beat == 6'd0;
  assign beat_final = beat == final_beat;
  assign straddle = beat_final && straddle_ok && next_valid;

  // lane assignment of the beat
  logic [NUM_LANES-1:0]      in_range;
  logic [NUM_LANES-1:0]      lane_needs;
  logic [NUM_LANES-1:0]      lane_last;
  logic [NUM_LANES-1:0][2:0] lane_pair;
  logic [NUM_LANES-1:0][2:0] lane_lower;
  logic [NUM_LANES-1:0][2:0] lane_upper;
  logic [NUM_LANES-1:0][2:0] next_lower;
  logic [NUM_LANES-1:0][2:0] next_upper;
  logic [NUM_LANES-1:0][5:0] lane_in_pair;
  logic [NUM_LANES-1:0][3:0] lane_radix;
  logic [NUM_LANES-1:0][5:0] held_in_pair;
  logic [NUM_LANES-1:0][3:0] held_radix;
  logic [NUM_LANES-1:0][2:0] held_lower;
  logic [NUM_LANES-1:0][2:0] held_upper;
  logic [NUM_LANES-1:0][5:0] item_in_pair;
  logic [NUM_LANES-1:0][3:0] item_radix;
  logic [NUM_LANES-1:0]      needs_item;
  logic [NUM_LANES-1:0]      item_vote;
  logic [NUM_LANES-1:0]      item_last;
  logic [NUM_LANES-1:0][2:0] item_pair;
  logic [NUM_LANES-1:0][3:0] credit;
  logic [NUM_LANES-1:0]      credit_ok;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [6:1] lane_passed;
    logic [5:0] in_pair;
    logic [5:0] held_pair;
    logic [2:0] pair_count;
    logic [2:0] start_low;
    logic [3:0] radix;
    logic [5:0] split;
    logic [5:0] stepped;
    logic       fresh;

    assign held_pair = held_in_pair[l];

    always_comb begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        lane_passed[j] = reached(pair_rest[j][9], pair_near[j], pair_rest[j][2:0], 3'(l));
      end
      pair_count = 3'd0;
      for (int j = 1; j < NUM_PAIRS; j++) begin
        pair_count = pair_count + {2'd0, lane_passed[j]};
      end
      // The pair ends are in order, so the passed flags form a thermometer and each pair is one AND.
      for (int k = 0; k < NUM_PAIRS; k++) begin
        in_pair[k] = (k == 0 || lane_passed[k]) && (k == NUM_PAIRS - 1 || !lane_passed[k + 1]);
      end
      start_low = '0;
      radix = '0;
      for (int k = 0; k < NUM_PAIRS; k++) begin
        start_low |= {3{in_pair[k]}} & ((k == 0) ? {start_high, 2'd0} : 3'(pair_rest[k]));
        radix |= {4{in_pair[k]}} & issue_count[upper_plane(k)];
      end
      fresh = beat_first || (start_high && l < 4 && beat == 6'd1) || !(|(in_pair & held_pair));
      split = split_offset(3'(l) - start_low, radix);
      stepped = step_position(held_lower[l], held_upper[l], held_radix[l]);
    end

    assign in_range[l] = !lane_passed[6];
    assign lane_needs[l] = !reached(finish_rest[9], finish_near, finish_rest[2:0], 3'(l));
    assign lane_last[l] = lane_needs[l] && reached(last_rest[9], last_near, last_rest[2:0], 3'(l));
    assign lane_pair[l] = pair_count;
    assign lane_in_pair[l] = in_pair;
    assign lane_radix[l] = radix;
    assign lane_lower[l] = fresh ? split[5:3] : stepped[5:3];
    assign lane_upper[l] = fresh ? split[2:0] : stepped[2:0];
  end

  // lanes 4 to 7 in the beat where the following crossing starts on lane 4
  logic [NUM_LANES-1:4]      early_vote;
  logic [NUM_LANES-1:4]      early_last;
  logic [NUM_LANES-1:4][2:0] early_pair;
  logic [NUM_LANES-1:4][5:0] early_in_pair;
  logic [NUM_LANES-1:4][3:0] early_radix;
  logic [NUM_LANES-1:4][2:0] early_lower;
  logic [NUM_LANES-1:4][2:0] early_upper;

  // As for the other lanes, the passed pair ends form a thermometer, so each pair is one AND and the selects
  // are AND-OR levels.
  for (genvar l = 4; l < NUM_LANES; l++) begin : g_early
    logic [1:0] offset;
    logic [6:1] passed;
    logic [5:0] in_pair;
    logic [2:0] pair_number;
    logic [1:0] start_low;
    logic [3:0] radix;
    logic [5:0] split;

    assign offset = 2'(l - 4);

    always_comb begin
      for (int j = 1; j <= NUM_PAIRS; j++) begin
        passed[j] = next_end[j] <= {7'd0, offset};
      end
      for (int k = 0; k < NUM_PAIRS; k++) begin
        in_pair[k] = (k == 0 || passed[k]) && (k == NUM_PAIRS - 1 || !passed[k + 1]);
      end
      pair_number = '0;
      start_low = '0;
      radix = '0;
      for (int k = 0; k < NUM_PAIRS; k++) begin
        pair_number |= {3{in_pair[k]}} & 3'(k);
        start_low |= {2{in_pair[k]}} & ((k == 0) ? 2'd0 : next_end[k][1:0]);
        radix |= {4{in_pair[k]}} & next_count[upper_plane(k)];
      end
      split = split_offset({1'b0, offset - start_low}, radix);
    end

    assign early_vote[l] = !passed[6];
    assign early_last[l] = next_length >= 9'd8 && next_length <= 9'd8 + {7'd0, offset};
    assign early_pair[l] = pair_number;
    assign early_in_pair[l] = in_pair;
    assign early_radix[l] = radix;
    assign early_lower[l] = split[5:3];
    assign early_upper[l] = split[2:0];
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      needs_item[l] = lane_needs[l];
      item_vote[l] = in_range[l];
      item_last[l] = lane_last[l];
      item_pair[l] = lane_pair[l];
      item_in_pair[l] = lane_in_pair[l];
      item_radix[l] = lane_radix[l];
      next_lower[l] = lane_lower[l];
      next_upper[l] = lane_upper[l];
      if (l >= 4 && straddle) begin
        needs_item[l] = 1'b1;
        item_vote[l] = early_vote[l];
        item_last[l] = early_last[l];
        item_pair[l] = early_pair[l];
        item_in_pair[l] = early_in_pair[l];
        item_radix[l] = early_radix[l];
        next_lower[l] = early_lower[l];
        next_upper[l] = early_upper[l];
      end
      credit_ok[l] = !needs_item[l] || credit[l] != 4'd0;
    end
  end

  assign beat_fire = issue_valid && (&credit_ok);

  // The registers that change only with a beat share one clock gate, so the late beat decision drives a
  // single enable instead of some two hundred multiplexers.
  logic beat_clock;

  tsb_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_fire),
    .test_enable(clock_gate_test),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    held_in_pair <= item_in_pair;
    held_radix <= item_radix;
    held_lower <= next_lower;
    held_upper <= next_upper;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        command_valid[l] <= beat_fire && needs_item[l];
      end
    end
  end

  // Each lane's command loads only when the lane takes an item, through a clock gate of its own. The command
  // copies of the positions then do not merge with the held ones, so they can be placed beside their lane.
  // The pair's lower and upper planes go along one-hot, taken from the pair's one-hot rather than decoded
  // from its number, so the lane's fetch starts its plane select from flops.
  // The positions are sent twice, once for the x half of the fetch and once for the y half, to halve the
  // multiplexer selects behind each flop. The copy has a clock gate of its own, so synthesis keeps it apart.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_command
    logic command_clock;
    logic copy_clock;

    tsb_clock_gate u_command_gate (
      .clk        (clk),
      .enable     (beat_fire && needs_item[l]),
      .test_enable(clock_gate_test),
      .gated_clk  (command_clock)
    );

    tsb_clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (beat_fire && needs_item[l]),
      .test_enable(clock_gate_test),
      .gated_clk  (copy_clock)
    );

    logic       vote;
    logic       last;
    logic [2:0] pair;
    logic [2:0] lower;
    logic [2:0] upper;
    logic [2:0] lower_planes;
    logic [2:0] upper_planes;
    logic [2:0] lower_y;
    logic [2:0] upper_y;

    always_ff @(posedge copy_clock) begin
      lower_y <= next_lower[l];
      upper_y <= next_upper[l];
    end

    always_ff @(posedge command_clock) begin
      vote <= item_vote[l];
      last <= item_last[l];
      pair <= item_pair[l];
      lower <= next_lower[l];
      upper <= next_upper[l];
      lower_planes <= {item_in_pair[l][5], |item_in_pair[l][4:3], |item_in_pair[l][2:0]};
      upper_planes <= {item_in_pair[l][5] || item_in_pair[l][4] || item_in_pair[l][2], item_in_pair[l][3] || item_in_pair[l][1], item_in_pair[l][0]};
    end

    assign command_vote[l] = vote;
    assign command_last[l] = last;
    assign command_pair[l] = pair;
    assign command_lower[l] = lower;
    assign command_upper[l] = upper;
    assign command_lower_y[l] = lower_y;
    assign command_upper_y[l] = upper_y;
    assign command_lower_plane[l] = lower_planes;
    assign command_upper_plane[l] = upper_planes;
  end

endmodule
