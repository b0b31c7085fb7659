// Unit testbench of tsb_voter: lane drivers with credits, a stub checker against the vote rule, and directed cases
module tb_voter;

  import tsb_pkg::*;

  localparam int LANES = NUM_LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES-1:0] lane_valid = '0;
  lane_item_t [LANES-1:0] lane_item = '0;
  logic [LANES-1:0] lane_credit;
  logic stub_valid;
  logic [31:0] stub_data;
  logic stub_ready = 1'b1;
  logic clear_done;
  logic crossing_done;

  always #5 clk = ~clk;

  tsb_voter u_voter (
    .clk            (clk),
    .rst_n          (rst_n),
    .clock_gate_test(1'b0),
    .lane_valid     (lane_valid),
    .lane_item      (lane_item),
    .lane_credit    (lane_credit),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_ready     (stub_ready),
    .clear_done     (clear_done),
    .crossing_done  (crossing_done)
  );

  // stimulus state
  lane_item_t lane_queue [LANES][$];
  int         lane_credits [LANES];
  int         lane_send_percent [LANES];
  int         ready_percent = 100;
  int         ready_low_cycles = 0;

  // reference: per crossing, per bin, the masks of its votes
  typedef logic [3:0] mask_list_t [$];
  mask_list_t crossing_votes [int][int];
  int         crossings_sent = 0;
  int         stubs_expected [int][int];
  int         next_check_crossing = 0;
  int         stubs_received = 0;
  int         crossings_done = 0;
  int         errors = 0;

  // exact expectations of directed cases, keyed by crossing * 4096 + bin
  int         exact_stub [int];

  // feasibility of a stub against the votes of its bin, some order of the votes must give it
  function automatic bit stub_possible(mask_list_t votes, logic [3:0] mask, logic [2:0] count);
    int n = votes.size();
    for (int subset = 0; subset < (1 << n); subset++) begin
      logic [3:0] prefix_mask = 4'd0;
      int         size = 0;
      for (int i = 0; i < n; i++) begin
        if (subset[i]) begin
          prefix_mask |= votes[i];
          size++;
        end
      end
      if ($countones(prefix_mask) >= 3) continue;
      for (int i = 0; i < n; i++) begin
        logic [3:0] fired_mask;
        int         expected_count;
        if (subset[i]) continue;
        fired_mask = prefix_mask | votes[i];
        expected_count = (size + 1 > 7) ? 7 : size + 1;
        if ($countones(fired_mask) >= 3 && fired_mask == mask && expected_count == int'(count)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // queue one crossing: votes is a list of {lane, bin, mask}
  typedef struct {
    int         lane;
    int         bin;
    logic [3:0] mask;
  } vote_spec_t;

  task automatic add_crossing(vote_spec_t votes [$], bit late_last = 1'b0);
    int crossing = crossings_sent;
    int last_vote [LANES];
    for (int lane = 0; lane < LANES; lane++) last_vote[lane] = -1;
    foreach (votes[i]) last_vote[votes[i].lane] = i;
    foreach (votes[i]) begin
      lane_item_t item;
      item.last = (last_vote[votes[i].lane] == i) && !late_last && ($urandom_range(1) == 1);
      item.vote = 1'b1;
      item.bank = 4'(votes[i].bin % 12);
      item.addr = 8'(votes[i].bin / 12);
      item.mask = votes[i].mask;
      item.tag = TAG_BITS'(crossing);
      lane_queue[votes[i].lane].push_back(item);
      crossing_votes[crossing][votes[i].bin].push_back(votes[i].mask);
      if (item.last) last_vote[votes[i].lane] = -2;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_vote[lane] != -2) begin
        lane_item_t item;
        item = '0;
        item.last = 1'b1;
        item.tag = TAG_BITS'(crossing);
        lane_queue[lane].push_back(item);
      end
    end
    foreach (crossing_votes[crossing][bin]) begin
      logic [3:0] union_mask = 4'd0;
      foreach (crossing_votes[crossing][bin][i]) union_mask |= crossing_votes[crossing][bin][i];
      if ($countones(union_mask) >= 3) stubs_expected[crossing][bin] = 1;
    end
    crossings_sent++;
  endtask

  // lane drivers
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] <= 1'b0;
      if (rst_n && clear_done && lane_queue[lane].size() != 0 && lane_credits[lane] > 0
          && $urandom_range(99) < lane_send_percent[lane]) begin
        lane_valid[lane] <= 1'b1;
        lane_item[lane] <= lane_queue[lane].pop_front();
        lane_credits[lane]--;
      end
    end
    if (ready_low_cycles > 0) begin
      stub_ready <= 1'b0;
      ready_low_cycles--;
    end else begin
      stub_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_credit[lane]) lane_credits[lane]++;
        if (lane_credits[lane] > LANE_CREDITS) begin
          $display("ERROR: lane %0d got more credits than it has items", lane);
          errors++;
        end
      end
    end
  end

  // stub checker
  logic        held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!stub_valid || stub_data != held_data)) begin
        $display("ERROR: stub changed while stub_ready was low");
        errors++;
      end
      held_valid <= stub_valid && !stub_ready;
      held_data <= stub_data;
      if (crossing_done) crossings_done++;
      if (stub_valid && stub_ready) check_stub(stub_data);
    end
  end

  task automatic check_stub(stub_word_t stub);
    int crossing = int'(stub.crossing);
    int bin = int'(stub.bin);
    stubs_received++;
    if (crossing < next_check_crossing) begin
      $display("ERROR: stub of crossing %0d fired_mask crossing %0d", crossing, next_check_crossing);
      errors++;
      return;
    end
    while (next_check_crossing < crossing) begin
      if (stubs_expected.exists(next_check_crossing) && stubs_expected[next_check_crossing].num() != 0) begin
        $display("ERROR: crossing %0d left %0d stubs missing before crossing %0d", next_check_crossing,
                 stubs_expected[next_check_crossing].num(), crossing);
        errors++;
      end
      next_check_crossing++;
    end
    if (!stubs_expected.exists(crossing) || !stubs_expected[crossing].exists(bin)) begin
      $display("ERROR: unexpected stub crossing %0d bin %0d mask %b count %0d", crossing, bin, stub.mask, stub.count);
      errors++;
      return;
    end
    stubs_expected[crossing].delete(bin);
    if (!stub_possible(crossing_votes[crossing][bin], stub.mask, stub.count)) begin
      $display("ERROR: stub crossing %0d bin %0d mask %b count %0d fits no vote order", crossing, bin, stub.mask,
               stub.count);
      errors++;
    end
    if (exact_stub.exists(crossing * 4096 + bin) && exact_stub[crossing * 4096 + bin] != {stub.mask, stub.count}) begin
      $display("ERROR: stub crossing %0d bin %0d mask %b count %0d, expected %b", crossing, bin, stub.mask,
               stub.count, 7'(exact_stub[crossing * 4096 + bin]));
      errors++;
    end
  endtask

  // reset, clear and drain
  task automatic start(bit expect_clear = 1'b1);
    int cycles = 0;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    if (stub_valid !== 1'b0 || clear_done !== 1'b0) begin
      $display("ERROR: stub_valid or clear_done high in reset");
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_credits[lane] = LANE_CREDITS;
      lane_send_percent[lane] = 100;
    end
    crossing_votes.delete();
    stubs_expected.delete();
    exact_stub.delete();
    crossings_sent = 0;
    next_check_crossing = 0;
    crossings_done = 0;
    @(negedge clk);
    rst_n <= 1'b1;
    while (!clear_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 300) break;
    end
    if (expect_clear && (cycles < 256 || cycles > 260)) begin
      $display("ERROR: clear_done after %0d cycles", cycles);
      errors++;
    end
  endtask

  task automatic drain(int limit = 200000);
    int cycles = 0;
    bit busy = 1'b1;
    while (busy && cycles < limit) begin
      @(posedge clk);
      cycles++;
      busy = (crossings_done < crossings_sent) || stub_valid;
      for (int lane = 0; lane < LANES; lane++) busy |= (lane_queue[lane].size() != 0);
    end
    repeat (20) @(posedge clk);
    if (crossings_done != crossings_sent) begin
      $display("ERROR: %0d of %0d crossings done after %0d cycles", crossings_done, crossings_sent, cycles);
      errors++;
    end
    foreach (stubs_expected[crossing]) begin
      foreach (stubs_expected[crossing][bin]) begin
        $display("ERROR: stub of crossing %0d bin %0d never came", crossing, bin);
        errors++;
      end
    end
    $display("drained after %0d cycles: %0d crossings, %0d stubs so far", cycles, crossings_sent, stubs_received);
  endtask

  // stimulus helpers
  function automatic vote_spec_t vote(int lane, int bin, logic [3:0] mask);
    vote_spec_t spec;
    spec.lane = lane;
    spec.bin = bin;
    spec.mask = mask;
    return spec;
  endfunction

  localparam logic [3:0] PAIR_MASK [6] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};

  function automatic logic [3:0] random_pair();
    return PAIR_MASK[$urandom_range(5)];
  endfunction

  task automatic random_crossings(int count, int bins_low, int bins_high, int votes_max, int track_percent);
    repeat (count) begin
      vote_spec_t votes [$];
      int noise = $urandom_range(votes_max);
      // a track: the six pairs into one bin
      if ($urandom_range(99) < track_percent) begin
        int bin = $urandom_range(bins_high, bins_low);
        for (int pair = 0; pair < 6; pair++) votes.push_back(vote($urandom_range(LANES - 1), bin, PAIR_MASK[pair]));
      end
      repeat (noise) votes.push_back(vote($urandom_range(LANES - 1), $urandom_range(bins_high, bins_low), random_pair()));
      votes.shuffle();
      add_crossing(votes);
    end
  endtask

  // coverage of the bank hazards, read from inside the design
  int cover_forward_last = 0;
  int cover_forward_prior = 0;
  int cover_scrub_forward = 0;
  int cover_scrub_clear = 0;
  int cover_collision = 0;
  int cover_stub_full = 0;
  int cover_sweep_max = 0;
  int cover_two_votes = 0;
  int cover_group = 0;
  int cover_group_three = 0;
  int cover_group_first_fires = 0;
  int cover_group_second_fires = 0;
  int cover_group_forward = 0;
  int cover_lane_blocked = 0;
  int cover_slot_dropped = 0;
  int cover_joins = 0;
  int cover_released = 0;
  int cover_cancelled = 0;
  int cover_marker_through = 0;
  int cover_marker_with_groups = 0;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_cover
    always @(posedge clk) begin
      if (rst_n) begin
        if (u_voter.g_bank[bank].u_vote_bank.update_vote
            && u_voter.g_bank[bank].u_vote_bank.last_write_valid
            && u_voter.g_bank[bank].u_vote_bank.last_write_addr == u_voter.g_bank[bank].u_vote_bank.update_addr)
          cover_forward_last++;
        else if (u_voter.g_bank[bank].u_vote_bank.update_vote
            && u_voter.g_bank[bank].u_vote_bank.prior_write_valid
            && u_voter.g_bank[bank].u_vote_bank.prior_write_addr == u_voter.g_bank[bank].u_vote_bank.update_addr)
          cover_forward_prior++;
        if (u_voter.g_bank[bank].u_vote_bank.update_scrub
            && ((u_voter.g_bank[bank].u_vote_bank.last_write_valid
                 && u_voter.g_bank[bank].u_vote_bank.last_write_addr == u_voter.g_bank[bank].u_vote_bank.update_addr)
             || (u_voter.g_bank[bank].u_vote_bank.prior_write_valid
                 && u_voter.g_bank[bank].u_vote_bank.prior_write_addr == u_voter.g_bank[bank].u_vote_bank.update_addr))
            && u_voter.g_bank[bank].u_vote_bank.read_word.mask != 4'd0)
          cover_scrub_forward++;
        if (u_voter.g_bank[bank].u_vote_bank.update_scrub && u_voter.g_bank[bank].u_vote_bank.memory_write)
          cover_scrub_clear++;
        if (u_voter.g_bank[bank].u_vote_bank.head_valid && !u_voter.g_bank[bank].u_vote_bank.stub_room
            && !u_voter.g_bank[bank].u_vote_bank.clearing)
          cover_stub_full++;
        if (int'(u_voter.g_bank[bank].u_vote_bank.sweep_markers) > cover_sweep_max)
          cover_sweep_max = int'(u_voter.g_bank[bank].u_vote_bank.sweep_markers);
        if (u_voter.u_crossbar.slot_valid[bank] == 2'b11) cover_two_votes++;
        if (u_voter.g_bank[bank].u_vote_bank.slot_valid[1] && u_voter.g_bank[bank].u_vote_bank.slot_repeat)
          cover_slot_dropped++;
        if ((u_voter.g_bank[bank].u_vote_bank.slot_valid & u_voter.g_bank[bank].u_vote_bank.slot_cancel) != 2'b00)
          cover_cancelled++;
        if (u_voter.g_bank[bank].u_vote_bank.marker_through && u_voter.g_bank[bank].u_vote_bank.issue_marker)
          cover_marker_through++;
        if (u_voter.g_bank[bank].u_vote_bank.marker_valid
            && ((u_voter.g_bank[bank].u_vote_bank.slot_taken[0]
                 && u_voter.g_bank[bank].u_vote_bank.slot_group[0].parity == u_voter.g_bank[bank].u_vote_bank.marker_parity)
             || (u_voter.g_bank[bank].u_vote_bank.slot_taken[1]
                 && u_voter.g_bank[bank].u_vote_bank.slot_group[1].parity == u_voter.g_bank[bank].u_vote_bank.marker_parity)))
          cover_marker_with_groups++;
        if (u_voter.g_bank[bank].u_vote_bank.update_vote
            && u_voter.g_bank[bank].u_vote_bank.update_votes > 3'd1) begin
          cover_group++;
          if (u_voter.g_bank[bank].u_vote_bank.update_votes > 3'd2) cover_group_three++;
          if (u_voter.g_bank[bank].u_vote_bank.fire && u_voter.g_bank[bank].u_vote_bank.stub_votes == 2'd1)
            cover_group_first_fires++;
          if (u_voter.g_bank[bank].u_vote_bank.fire && u_voter.g_bank[bank].u_vote_bank.stub_votes == 2'd2)
            cover_group_second_fires++;
          if ((u_voter.g_bank[bank].u_vote_bank.last_write_valid
               && u_voter.g_bank[bank].u_vote_bank.last_write_addr == u_voter.g_bank[bank].u_vote_bank.update_addr)
           || (u_voter.g_bank[bank].u_vote_bank.prior_write_valid
               && u_voter.g_bank[bank].u_vote_bank.prior_write_addr == u_voter.g_bank[bank].u_vote_bank.update_addr))
            cover_group_forward++;
        end
      end
    end
  end

  int cover_bank0_busy = 0;
  int cover_bank0_idle = 0;

  always @(posedge clk) begin
    if (rst_n && u_voter.g_bank[0].u_vote_bank.issue_vote) cover_bank0_busy++;
    if (rst_n && u_voter.g_bank[0].u_vote_bank.issue_scrub && !u_voter.g_bank[0].u_vote_bank.issue_marker
        && crossings_done < crossings_sent) cover_bank0_idle++;
  end

  always @(posedge clk) begin
    if (rst_n) cover_lane_blocked += $countones(u_voter.u_crossbar.lane_blocked & u_voter.u_crossbar.head_valid);
    // heads of lanes two crossings ahead that leave in the cycle of their marker
    if (rst_n) cover_released += $countones(u_voter.u_crossbar.lane_pop & u_voter.u_crossbar.lane_blocked);
    // heads taken along by another lane's pick
    if (rst_n) cover_joins += $countones(u_voter.u_crossbar.lane_pop & ~u_voter.u_crossbar.lane_picked
                                         & ~u_voter.u_crossbar.lane_skip);
  end

  task automatic report_cover(string test);
    $display("cover %s: forward last %0d, forward prior %0d, scrub forward %0d, scrub clear %0d, stub full %0d,",
             test, cover_forward_last, cover_forward_prior, cover_scrub_forward, cover_scrub_clear, cover_stub_full);
    $display("cover %s: longest sweep %0d markers, two votes to a bank %0d, blocked lane cycles %0d", test,
             cover_sweep_max, cover_two_votes, cover_lane_blocked);
    $display("cover %s: bank 0 votes %0d, idle scrubs %0d", test, cover_bank0_busy, cover_bank0_idle);
    $display("cover %s: vote groups %0d, of three or more %0d, first fires %0d, second fires %0d, forwarded %0d,",
             test, cover_group, cover_group_three, cover_group_first_fires, cover_group_second_fires,
             cover_group_forward);
    $display("cover %s: heads taken along %0d, second slots dropped as the first group %0d", test, cover_joins,
             cover_slot_dropped);
    $display("cover %s: heads released with their marker %0d, slots cancelled %0d, markers through an empty queue %0d,",
             test, cover_released, cover_cancelled, cover_marker_through);
    $display("cover %s: markers written with groups of their parity %0d", test, cover_marker_with_groups);
  endtask

  // tests
  task automatic test_directed();
    vote_spec_t votes [$];
    start();
    // disjoint pairs go from two planes to four
    votes = '{vote(0, 100, 4'b0011), vote(0, 100, 4'b1100)};
    exact_stub[0 * 4096 + 100] = {4'b1111, 3'd2};
    add_crossing(votes);
    // back-to-back votes to one address, count saturates
    votes.delete();
    repeat (7) votes.push_back(vote(1, 2000, 4'b0011));
    votes.push_back(vote(1, 2000, 4'b0101));
    exact_stub[1 * 4096 + 2000] = {4'b0111, 3'd7};
    add_crossing(votes);
    // Two addresses of one bank interleaved, forwarding over two writes. Bin 36 may give a count of 2 or 3,
    // depending on whether its last vote joins the first one in the queue.
    votes = '{vote(2, 36, 4'b0011), vote(2, 48, 4'b1001), vote(2, 36, 4'b0110), vote(2, 48, 4'b1010),
              vote(2, 36, 4'b0011), vote(2, 48, 4'b1100)};
    exact_stub[2 * 4096 + 48] = {4'b1011, 3'd2};
    add_crossing(votes);
    // the same bin from all lanes at once
    votes.delete();
    for (int lane = 0; lane < LANES; lane++) votes.push_back(vote(lane, 3071, PAIR_MASK[lane % 6]));
    add_crossing(votes);
    // a bin below three planes does not fire
    votes = '{vote(3, 5, 4'b0011), vote(4, 5, 4'b0011), vote(5, 5, 4'b0011)};
    add_crossing(votes);
    // crossings with no votes
    votes.delete();
    repeat (5) add_crossing(votes);
    drain();
    start();
    // Heads of one bin in one cycle go to the bank as one group. Lanes 1 and 2 reach bin 1000 together with
    // disjoint pairs, so the group fires on its second mask. Lane 0 puts 0110 into bin 1200 first, and the
    // pair that lanes 3 and 4 then send together fires on whichever mask the bank applies first. Lanes 5 to
    // 7 send 0011 to bin 600 together, and lane 5 sends 0101 long after, which fires on the group's count.
    votes = '{vote(1, 1000, 4'b0011), vote(2, 1000, 4'b1100), vote(0, 1200, 4'b0110),
              vote(5, 600, 4'b0011), vote(6, 600, 4'b0011), vote(7, 600, 4'b0011)};
    for (int filler = 0; filler < 20; filler++) begin
      votes.push_back(vote(3, 1 + 12 * filler, 4'b0011));
      votes.push_back(vote(4, 1 + 12 * filler, 4'b0101));
    end
    votes.push_back(vote(3, 1200, 4'b0011));
    votes.push_back(vote(4, 1200, 4'b0101));
    for (int filler = 0; filler < 60; filler++) votes.push_back(vote(5, 2 + 12 * filler, 4'b0011));
    votes.push_back(vote(5, 600, 4'b0101));
    exact_stub[0 * 4096 + 1000] = {4'b1111, 3'd2};
    exact_stub[0 * 4096 + 1200] = {4'b0111, 3'd2};
    exact_stub[0 * 4096 + 600] = {4'b0111, 3'd4};
    add_crossing(votes, 1'b1);
    drain();
    start();
    // Bank 0 fires ten bins while stub_ready is low, so it stops taking entries and the heads for it wait.
    // Lanes 5 to 7 then reach bin 600 one after another and leave as one group of three planes.
    ready_low_cycles = 120;
    votes.delete();
    for (int bin = 0; bin < 120; bin += 12) begin
      votes.push_back(vote(0, bin, 4'b0011));
      votes.push_back(vote(0, bin, 4'b0101));
    end
    for (int filler = 0; filler < 30; filler++) begin
      if (filler < 10) votes.push_back(vote(5, 1 + 12 * filler, 4'b0011));
      if (filler < 20) votes.push_back(vote(6, 1 + 12 * filler, 4'b0011));
      votes.push_back(vote(7, 1 + 12 * filler, 4'b0011));
    end
    votes.push_back(vote(5, 600, 4'b0011));
    votes.push_back(vote(6, 600, 4'b0101));
    votes.push_back(vote(7, 600, 4'b1001));
    add_crossing(votes, 1'b1);
    drain();
    if (cover_joins == 0) begin
      $display("ERROR: no head was taken along with another lane's pick");
      errors++;
    end
    if (cover_group_three == 0) begin
      $display("ERROR: no group of three or more votes");
      errors++;
    end
    if (cover_group_first_fires == 0 || cover_group_second_fires == 0) begin
      $display("ERROR: no vote group where the first fires (%0d) or where the second fires (%0d)",
               cover_group_first_fires, cover_group_second_fires);
      errors++;
    end
  endtask

  task automatic test_random();
    start();
    random_crossings(3000, 0, 3071, 24, 60);
    drain();
    // few bins, many collisions
    start();
    random_crossings(3000, 0, 47, 16, 40);
    drain();
    if (cover_slot_dropped == 0) begin
      $display("ERROR: no second slot fell into the first slot's group");
      errors++;
    end
    if (cover_released == 0 || cover_cancelled == 0 || cover_marker_through == 0 || cover_marker_with_groups == 0) begin
      $display("ERROR: released heads %0d, cancelled slots %0d, markers through %0d, markers with groups %0d",
               cover_released, cover_cancelled, cover_marker_through, cover_marker_with_groups);
      errors++;
    end
  endtask

  task automatic test_lag();
    // one lane lags far behind, the others run ahead
    start();
    lane_send_percent[0] = 15;
    lane_send_percent[5] = 40;
    random_crossings(2000, 0, 95, 20, 50);
    drain();
  endtask

  task automatic test_stall();
    // dense fires with long stub_ready stalls
    start();
    fork
      random_crossings(1500, 0, 3071, 30, 100);
      repeat (40) begin
        repeat ($urandom_range(300, 50)) @(posedge clk);
        ready_low_cycles = $urandom_range(600, 100);
      end
    join
    ready_percent = 30;
    drain();
    ready_percent = 100;
  endtask

  task automatic test_saturate();
    // bank 0 busy with votes in every cycle for over 512 crossings, and a stale word from crossing 3
    vote_spec_t votes [$];
    start();
    for (int crossing = 0; crossing < 700; crossing++) begin
      votes.delete();
      for (int i = 0; i < 24; i++) votes.push_back(vote(i % LANES, 12 * (1 + $urandom_range(200)), random_pair()));
      if (crossing == 3) votes.push_back(vote(0, 12 * 250, 4'b0011));
      if (crossing == 3 + 512) votes.push_back(vote(0, 12 * 250, 4'b0100));
      add_crossing(votes);
    end
    drain();
  endtask

  task automatic test_reset();
    // a two-plane word prefix_mask a reset in mid traffic must not add to a vote fired_mask it
    vote_spec_t votes [$];
    start();
    votes = '{vote(0, 777, 4'b0011)};
    add_crossing(votes);
    random_crossings(50, 0, 3071, 20, 50);
    repeat (120) @(posedge clk);
    start();
    votes = '{vote(0, 777, 4'b0100)};
    add_crossing(votes);
    random_crossings(20, 0, 3071, 20, 50);
    drain();
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (test == "directed" || test == "all") test_directed();
    if (test == "random" || test == "all") test_random();
    if (test == "lag" || test == "all") test_lag();
    if (test == "stall" || test == "all") test_stall();
    if (test == "saturate" || test == "all") test_saturate();
    if (test == "reset" || test == "all") test_reset();
    report_cover(test);
    if (errors == 0) $display("PASS %s: %0d stubs checked", test, stubs_received);
    else $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
