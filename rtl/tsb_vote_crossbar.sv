// Vote crossbar from the eight lane FIFOs to the two parity queues of each of the twelve banks.
// Every bank picks up to two lane heads per cycle: the first by round robin upwards from its pointer and
// the second downwards from below it, so the two picks need no chain. A picked head takes along every other
// head that votes for the same bin in the same crossing, and the bank gets the group as one queue entry.
// Queue room is counted here from registered credits. Marker N goes to all queues of its parity once every
// lane has passed the last item of crossing N, and lanes that have already passed N+1 wait until then. Where
// the marker is sure to be placed in the next cycle unless a live last head of N misses its pick, their
// heads take part in that cycle's picks, and a pick that turns out early is cancelled.
module tsb_vote_crossbar #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          clock_gate_test,
  // lanes
  input  logic [tsb_pkg::NUM_LANES-1:0]                 lane_valid,
  input  tsb_pkg::lane_item_t [tsb_pkg::NUM_LANES-1:0]  lane_item,
  output logic [tsb_pkg::NUM_LANES-1:0]                 lane_credit,
  // outbound registers to the bank queues
  output tsb_pkg::vote_group_t [tsb_pkg::NUM_LANES-1:0] lane_group,
  output logic [tsb_pkg::NUM_BANKS-1:0][1:0]            slot_valid,
  output logic [tsb_pkg::NUM_BANKS-1:0][1:0][2:0]       slot_lane,
  output logic [tsb_pkg::NUM_BANKS-1:0]                 slot_repeat,
  output logic [tsb_pkg::NUM_BANKS-1:0][1:0]            slot_cancel,
  output logic                                          marker_valid,
  output logic                                          marker_parity,
  input  logic [tsb_pkg::NUM_BANKS-1:0][1:0][1:0]       queue_credit
);

  import tsb_pkg::*;

  localparam int LANES = NUM_LANES;
  localparam int BANKS = NUM_BANKS;
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  // lane FIFOs
  logic [LANES-1:0]            head_valid;
  lane_head_t [LANES-1:0]      head;
  logic [LANES-1:0][BANKS-1:0][1:0] head_request;
  logic [LANES-1:0]            head_votes;
  logic [LANES-1:0]            lane_skip;
  logic [LANES-1:0]            lane_pop;
  logic [LANES-1:0]            lane_hold;
  logic [LANES-1:0]            lane_resume;
  logic [LANES-1:0]            lane_rehold;
  logic [LANES-1:0]            fifo_credit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsb_lane_fifo u_lane_fifo (
      .clk            (clk),
      .rst_n          (rst_n),
      .clock_gate_test(clock_gate_test),
      .push           (lane_valid[lane]),
      .push_item      (lane_item[lane]),
      .pop            (lane_pop[lane]),
      .hold           (lane_hold[lane]),
      .resume         (lane_resume[lane]),
      .rehold         (lane_rehold[lane]),
      .head_valid     (head_valid[lane]),
      .head           (head[lane]),
      .head_request   (head_request[lane]),
      .head_vote      (head_votes[lane]),
      .head_skip      (lane_skip[lane]),
      .credit         (fifo_credit[lane])
    );
  end

  // Crossing state of the lanes. A lane two crossings past the pending marker is held, and the lane FIFO
  // takes the hold with the head it loads, so the arbiters see only live requests. The hold of a head loaded
  // at this edge is formed from registers alone, since a head that is replaced has been popped.
  logic [LANES-1:0][1:0] lanes_ahead;
  logic [TAG_BITS-1:0]   marker_crossing;
  logic [LANES-1:0]      lane_blocked;
  logic [LANES-1:0]      head_live;
  logic [LANES-1:0]      lane_cancel;
  logic                  place_marker;
  logic                  release_next;
  logic                  released;
  logic [1:0]            reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_next;
    end
  end

  assign reserved[0] = released && !marker_crossing[0];
  assign reserved[1] = released && marker_crossing[0];

  // The hold and the kept heads' state depend on the marker and the release, which come late, so each is
  // formed beforehand for a placed and for a waiting marker and the marker only picks one.
  logic release_placed;
  logic release_waiting;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_state
    logic last_head;
    logic hold_placed;
    logic hold_waiting;
    logic kept_live;

    assign lane_blocked[lane] = lanes_ahead[lane][1];
    assign head_live[lane] = head_votes[lane] || lane_skip[lane];
    assign last_head = head_valid[lane] && head[lane].last;

    // a head is held where it would be two crossings past the marker after this cycle
    assign hold_placed = lane_blocked[lane] && last_head && !release_placed;
    assign hold_waiting = (lane_blocked[lane] || (lanes_ahead[lane][0] && last_head)) && !release_waiting;
    assign lane_hold[lane] = place_marker ? hold_placed : hold_waiting;

    // a kept head is live next cycle unless it stays two crossings ahead without a release
    assign kept_live = place_marker || !lane_blocked[lane] || release_waiting;
    assign lane_resume[lane] = head_valid[lane] && !head_live[lane] && kept_live;
    assign lane_rehold[lane] = head_live[lane] && !kept_live;

    // a live head of a held lane without the marker was released too early
    assign lane_cancel[lane] = lane_blocked[lane] && !place_marker;
  end

  // Heads of one bin. Live lanes that vote for the same bank, address and crossing can share one queue
  // entry. Two tag bits tell crossing N from a released N + 2.
  logic [LANES-1:0][LANES-1:0] same_bin;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    for (genvar other = 0; other < LANES; other++) begin : g_column
      if (other == lane) begin : g_self
        assign same_bin[lane][other] = head_votes[lane];
      end else if (other > lane) begin : g_pair
        assign same_bin[lane][other] = head_votes[lane] && head_votes[other]
                                     && (head[lane].bank == head[other].bank)
                                     && (head[lane].addr == head[other].addr)
                                     && (head[lane].tag == head[other].tag);
      end else begin : g_mirror
        assign same_bin[lane][other] = same_bin[other][lane];
      end
    end
  end

  // Group of each head as the bank would apply it, the head's own mask first. The union and the vote count
  // cover the whole group, and a flag tells whether a member holds the opposite pair of the first mask.
  vote_group_t [LANES-1:0] next_group;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_group
    logic [LANES-1:0] opposite;
    logic [3:0]       union_mask;
    logic [3:0][1:0]  pairs;
    logic [1:0][2:0]  quads;
    logic [3:0]       members;

    for (genvar other = 0; other < LANES; other++) begin : g_opposite
      assign opposite[other] = same_bin[lane][other] && (head[other].mask == ~head[lane].mask);
    end

    always_comb begin
      union_mask = 4'd0;
      for (int other = 0; other < LANES; other++) begin
        union_mask = union_mask | (same_bin[lane][other] ? head[other].mask : 4'd0);
      end
    end

    // member count as an adder tree, since it runs from the head registers to the outbound ones
    for (genvar pair = 0; pair < 4; pair++) begin : g_pairs
      assign pairs[pair] = 2'(same_bin[lane][2 * pair]) + 2'(same_bin[lane][2 * pair + 1]);
    end

    assign quads[0] = 3'(pairs[0]) + 3'(pairs[1]);
    assign quads[1] = 3'(pairs[2]) + 3'(pairs[3]);
    assign members = 4'(quads[0]) + 4'(quads[1]);

    assign next_group[lane].parity = head[lane].tag[0];
    assign next_group[lane].addr = head[lane].addr;
    assign next_group[lane].first_mask = head[lane].mask;
    assign next_group[lane].union_mask = union_mask;
    assign next_group[lane].votes = members[3] ? 3'd7 : members[2:0];
    assign next_group[lane].opposite = (opposite != '0);
  end

  // queue room
  logic [BANKS-1:0][1:0][FREE_BITS-1:0] queue_free;
  logic [BANKS-1:0][1:0]      room_one;
  logic [BANKS-1:0][1:0]      room_two;

  // marker placement
  logic marker_ready;
  logic marker_room;

  logic [LANES-1:0] lane_passed;
  logic [BANKS-1:0] marker_fits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_passed
    assign lane_passed[lane] = (lanes_ahead[lane] != 2'd0);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fits
    assign marker_fits[bank] = room_one[bank][marker_crossing[0]];
  end

  assign marker_ready = &lane_passed;
  assign marker_room = &marker_fits;
  assign place_marker = marker_ready && (released || marker_room);

  // bank arbiters
  logic [BANKS-1:0]            next_slot_repeat;
  logic [BANKS-1:0][LANES-1:0] first_grant;
  logic [BANKS-1:0][LANES-1:0] second_grant;
  logic [BANKS-1:0][LANES-1:0] priority_mask;
  logic [BANKS-1:0][LANES-1:0] second_pick;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    logic [LANES-1:0] eligible_first;
    logic [LANES-1:0] eligible_second;
    logic [LANES-1:0] upper_first;
    logic [LANES-1:0] lower_second;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_eligible
      assign eligible_first[lane] = |(head_request[lane][bank] & room_one[bank]);
      assign eligible_second[lane] = |(head_request[lane][bank] & room_two[bank]);
    end

    // first pick upwards from the pointer, second pick downwards from just below it
    assign upper_first = eligible_first & priority_mask[bank];
    assign lower_second = eligible_second & ~priority_mask[bank];

    always_comb begin
      if (upper_first != '0) begin
        first_grant[bank] = lowest_one(upper_first);
      end else begin
        first_grant[bank] = lowest_one(eligible_first);
      end
      if (lower_second != '0) begin
        second_pick[bank] = highest_one(lower_second);
      end else begin
        second_pick[bank] = highest_one(eligible_second);
      end
    end

    // One request seen by both picks is granted once. Both picks are one-hot, and a second pick exists
    // only where a first one does, so a mask does the job of a compare. A second pick in the first pick's
    // group still goes out, flagged as a repeat that the bank drops and credits back, which keeps the
    // group compare out of the room flags.
    logic [LANES-1:0] first_members;

    assign second_grant[bank] = second_pick[bank] & ~first_grant[bank];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_members
      assign first_members[lane] = |(first_grant[bank] & same_bin[lane]);
    end

    assign next_slot_repeat[bank] = |(second_grant[bank] & first_members);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_mask[bank] <= '1;
      end else if (first_grant[bank] != '0) begin
        priority_mask[bank] <= ~(first_grant[bank] | (first_grant[bank] - 1'b1));
      end
    end
  end

  // Early release. The next marker is placed in the next cycle if every lane has passed its crossing by
  // then and every queue of its parity has room. We take a live last head that has room as passed, and ask
  // for three free entries, since this cycle's picks may take two. The room flags of the next cycle then
  // keep one entry of each such queue for the marker, which is placed without looking at them. The decision
  // is formed for a marker placed in this cycle and for one still waiting, and the marker picks one.
  logic [LANES-1:0]      passed_placed;
  logic [LANES-1:0]      passed_waiting;
  logic [BANKS-1:0][1:0] room_three;
  logic [BANKS-1:0][1:0] release_room;
  logic [LANES-1:0]      head_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_likely
    logic [BANKS-1:0] room_at;
    logic             last_passes;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign room_at[bank] = |(head_request[lane][bank] & room_one[bank]);
    end

    assign head_room[lane] = (room_at != '0);
    assign last_passes = lane_skip[lane] || (head_votes[lane] && head[lane].last && head_room[lane]);
    assign passed_placed[lane] = lane_blocked[lane] || last_passes;
    assign passed_waiting[lane] = (lanes_ahead[lane] != 2'd0) || last_passes;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_release_room
    assign release_room[bank][0] = room_three[bank][!marker_crossing[0]];
    assign release_room[bank][1] = room_three[bank][marker_crossing[0]];
  end

  always_comb begin
    release_placed = &passed_placed;
    release_waiting = &passed_waiting;
    for (int bank = 0; bank < BANKS; bank++) begin
      release_placed &= release_room[bank][0];
      release_waiting &= release_room[bank][1];
    end
  end

  assign release_next = place_marker ? release_placed : release_waiting;

  // Lane pops and credits. A lane pops when a pick of its bank falls on any head of its bin, which the
  // same-bin rows give without waiting for the groups of the banks. A head requests a single queue, so it
  // is picked exactly when it wins in its own bank, and each lane works that out against the other lanes of
  // its bank. Which lane goes first comes from registers, so the room flags meet one AND-OR here instead of
  // the banks' grant selects and an OR over the banks.
  logic [LANES-1:0]            head_room_two;
  logic [LANES-1:0]            upper_half;
  logic [LANES-1:0][LANES-1:0] same_bank;
  logic [LANES-1:0][LANES-1:0] before_first;
  logic [LANES-1:0][LANES-1:0] before_second;
  logic [LANES-1:0]            wins_first;
  logic [LANES-1:0]            wins_second;
  logic [LANES-1:0]            lane_picked;
  logic [LANES-1:0]            lane_granted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    logic [BANKS-1:0] room_two_at;
    logic [BANKS-1:0] upper_at;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign room_two_at[bank] = |(head_request[lane][bank] & room_two[bank]);
    end

    assign head_room_two[lane] = (room_two_at != '0);

    // Whether the lane is at or above its bank's round-robin pointer. Only lanes of the same bank are
    // compared below, so each lane needs just its own bit of its own bank's mask.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pointer
      assign upper_at[bank] = (head[lane].bank == 4'(bank)) && priority_mask[bank][lane];
    end

    assign upper_half[lane] = (upper_at != '0);

    // lanes that the first pick (lowest at or above the pointer) and the second pick (highest below it)
    // take ahead of this one
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other == lane) begin : g_self
        assign same_bank[lane][other] = 1'b0;
        assign before_first[lane][other] = 1'b0;
        assign before_second[lane][other] = 1'b0;
      end else begin : g_pair
        assign same_bank[lane][other] = (head[lane].bank == head[other].bank);
        if (other < lane) begin : g_lower
          assign before_first[lane][other] = upper_half[other] || !upper_half[lane];
          assign before_second[lane][other] = !upper_half[other] && upper_half[lane];
        end else begin : g_upper
          assign before_first[lane][other] = upper_half[other] && !upper_half[lane];
          assign before_second[lane][other] = !upper_half[other] || upper_half[lane];
        end
      end
    end

    assign wins_first[lane] = head_room[lane] && ((same_bank[lane] & before_first[lane] & head_room) == '0);
    assign wins_second[lane] = head_room_two[lane]
                             && ((same_bank[lane] & before_second[lane] & head_room_two) == '0);
    assign lane_picked[lane] = wins_first[lane] || wins_second[lane];

    // the same from the banks' grants, for the checks
    logic [BANKS-1:0] granted_at;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_granted
      assign granted_at[bank] = first_grant[bank][lane] || second_pick[bank][lane];
    end

    assign lane_granted[lane] = (granted_at != '0);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop_group
    assign lane_pop[lane] = (lane_skip[lane] || |(lane_picked & same_bin[lane])) && !lane_cancel[lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_credit <= '0;
      marker_crossing <= '0;
    end else begin
      lane_credit <= fifo_credit;
      marker_crossing <= marker_crossing + TAG_BITS'(place_marker);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lanes_ahead[lane] <= 2'd0;
      end else begin
        lanes_ahead[lane] <= lanes_ahead[lane] + {1'b0, lane_pop[lane] && head[lane].last} - {1'b0, place_marker};
      end
    end
  end

  // Outbound registers: the group of every lane head is registered each cycle and each bank slot
  // registers the index of its picked lane, so the lane data crosses to the banks once and the banks
  // select from it.
  logic [BANKS-1:0][1:0]      next_slot_valid;
  logic [BANKS-1:0][1:0][2:0] next_slot_lane;
  logic [BANKS-1:0][1:0]      next_slot_parity;
  logic [BANKS-1:0][1:0]      next_slot_cancel;

  logic [LANES-1:0] head_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_parity
    assign head_parity[lane] = head[lane].tag[0];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_slot
    assign next_slot_valid[bank][0] = (first_grant[bank] != '0);
    assign next_slot_valid[bank][1] = (second_grant[bank] != '0);
    assign next_slot_lane[bank][0] = lane_index(first_grant[bank]);
    assign next_slot_lane[bank][1] = lane_index(second_grant[bank]);
    assign next_slot_parity[bank][0] = |(first_grant[bank] & head_parity);
    assign next_slot_parity[bank][1] = |(second_grant[bank] & head_parity);
    assign next_slot_cancel[bank][0] = |(first_grant[bank] & lane_cancel);
    assign next_slot_cancel[bank][1] = |(second_grant[bank] & lane_cancel);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      marker_valid <= 1'b0;
    end else begin
      slot_valid <= next_slot_valid;
      marker_valid <= place_marker;
    end
  end

  always_ff @(posedge clk) begin
    slot_lane <= next_slot_lane;
    slot_repeat <= next_slot_repeat;
    slot_cancel <= next_slot_cancel;
    lane_group <= next_group;
    marker_parity <= marker_crossing[0];
  end

  // Queue room. The room flags are registered from the count that the next cycle will see, so the
  // arbiters start from flops. The sum of the count and the returned credits is formed from registers
  // only, and each cycle's sends then just pick which threshold it has to pass. Where heads are released
  // for the next cycle, the flags of the marker's queues leave out the entry that the marker will take.
  logic [BANKS-1:0][1:0][FREE_BITS-1:0] queue_sent;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      localparam int AVAIL_BITS = $clog2(QUEUE_DEPTH + 3);

      logic [AVAIL_BITS-1:0] avail;
      logic [5:0]            avail_at_least;
      logic [4:0]            room_at_least;
      logic                  reserve;
      logic [2:0]            sends;

      assign avail = AVAIL_BITS'(queue_free[bank][parity]) + AVAIL_BITS'(queue_credit[bank][parity]);

      for (genvar level = 0; level < 6; level++) begin : g_level
        assign avail_at_least[level] = (avail >= AVAIL_BITS'(level + 1));
      end

      assign reserve = place_marker ? (release_placed && (marker_crossing[0] != parity[0]))
                                    : (release_waiting && (marker_crossing[0] == parity[0]));
      assign room_at_least = reserve ? avail_at_least[5:1] : avail_at_least[4:0];
      assign room_three[bank][parity] = avail_at_least[2];

      // the picks into this queue, from the lanes' own pick decisions
      logic [LANES-1:0] requests;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_request
        assign requests[lane] = head_request[lane][bank][parity];
      end

      assign sends[0] = |(wins_first & requests);
      assign sends[1] = |(wins_second & ~wins_first & requests);
      assign sends[2] = place_marker && (marker_crossing[0] == parity[0]);
      assign queue_sent[bank][parity] = FREE_BITS'(sends[0]) + FREE_BITS'(sends[1]) + FREE_BITS'(sends[2]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_free[bank][parity] <= FREE_BITS'(QUEUE_DEPTH);
          room_one[bank][parity] <= 1'b1;
          room_two[bank][parity] <= (QUEUE_DEPTH >= 2);
        end else begin
          queue_free[bank][parity] <= FREE_BITS'(avail - AVAIL_BITS'(queue_sent[bank][parity]));
          unique case (sends)
            3'b000: begin
              room_one[bank][parity] <= room_at_least[0];
              room_two[bank][parity] <= room_at_least[1];
            end
            3'b001, 3'b010, 3'b100: begin
              room_one[bank][parity] <= room_at_least[1];
              room_two[bank][parity] <= room_at_least[2];
            end
            3'b011, 3'b101, 3'b110: begin
              room_one[bank][parity] <= room_at_least[2];
              room_two[bank][parity] <= room_at_least[3];
            end
            default: begin
              room_one[bank][parity] <= room_at_least[3];
              room_two[bank][parity] <= room_at_least[4];
            end
          endcase
          assert (queue_free[bank][parity] <= FREE_BITS'(QUEUE_DEPTH));
          assert (room_one[bank][parity] == (queue_free[bank][parity] >= FREE_BITS'(1) + FREE_BITS'(reserved[parity])));
          assert (room_two[bank][parity] == (queue_free[bank][parity] >= FREE_BITS'(2) + FREE_BITS'(reserved[parity])));
          assert (sends[0] == (next_slot_valid[bank][0] && (next_slot_parity[bank][0] == parity[0])));
          assert (sends[1] == (next_slot_valid[bank][1] && (next_slot_parity[bank][1] == parity[0])));
        end
      end
    end
  end

  // helpers
  // Both picks look at every lower or higher lane at once, so no carry or found chain runs across the lanes.
  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = bits[lane] && ((bits & ((LANES'(1) << lane) - 1'b1)) == '0);
    end
    return result;
  endfunction

  function automatic logic [2:0] lane_index(input logic [LANES-1:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (onehot[lane]) begin
        index = index | 3'(lane);
      end
    end
    return index;
  endfunction

  function automatic logic [LANES-1:0] highest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = bits[lane] && ((bits & ~((LANES'(2) << lane) - 1'b1)) == '0);
    end
    return result;
  endfunction

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        // items arrive in crossing order, at most one crossing past the pending marker
        assert (!(head_valid[lane] && !lane_blocked[lane]
                  && (head[lane].tag != 2'(marker_crossing + TAG_BITS'(lanes_ahead[lane])))));
        assert (lanes_ahead[lane] != 2'd3);
        // a head is live exactly when its lane is not held or was released in the cycle before
        assert (head_live[lane] == (head_valid[lane] && (!lane_blocked[lane] || released)));
        // a released head goes out only with the marker
        assert (!(lane_pop[lane] && lane_blocked[lane] && !place_marker));
        // a lane is picked exactly where its bank grants it
        assert (lane_picked[lane] == lane_granted[lane]);
      end
    end
  end

endmodule
