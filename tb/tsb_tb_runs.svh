// The runs, one per +test value

// Reference workload: throughput, loader counters and the activity for power
task automatic run_workload();
  tsb_config settings;
  localparam int CROSSINGS = 600;
  localparam int SETTLED = 100;
  longint votes;
  real rate;
  logic [31:0] snoop;
  logic [31:0] reread;

  settings = new();
  tsb_traffic::workload_constants(settings, 300, 2);
  power_on_reset();
  bring_up(settings);
  clear_cluster_counters();

  for (int crossing = 0; crossing < CROSSINGS; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 2)));
  wait_drained(60000);

  // The input is held back by the full lists once the design is the bottleneck, so the arrival
  // rate of crossings after the first hundred is the rate at which the design finishes them.
  votes = 0;
  for (int crossing = SETTLED + 1; crossing < CROSSINGS; crossing++) votes += board.expected[crossing].votes;
  if (arrival_cycle.exists(CROSSINGS - 1)) begin
    rate = real'(votes) / real'(arrival_cycle[CROSSINGS - 1] - arrival_cycle[SETTLED]);
    $display("votes per crossing %0.2f, doublets per crossing %0.2f, cycles per crossing %0.2f",
             real'(votes_sent) / CROSSINGS, real'(doublets_sent) / CROSSINGS,
             real'(arrival_cycle[CROSSINGS - 1] - arrival_cycle[SETTLED]) / (CROSSINGS - 1 - SETTLED));
    $display("FIGURE vote_rate %0.3f", rate);
    if (rate < RATE_LIMIT)
      fail($sformatf("the workload sustained %0.3f votes per cycle, under the %0.1f required", rate, RATE_LIMIT));
  end
  else begin
    fail("the last workload crossing never arrived, so no rate was measured");
  end

  read_register(ADDR_SNOOP_COUNT, snoop);
  read_register(ADDR_READ_COUNT, reread);
  $display("SNOOP_COUNT %0d READ_COUNT %0d (kept clusters %0d)", snoop, reread, kept_since_clear);
  check_registers(1);
  print_totals();
endtask

// One crossing in flight at a time, stub_ready high
task automatic run_latency();
  tsb_config settings;
  crossing_result result;
  longint latency;
  longint worst;
  longint start;

  settings = new();
  tsb_traffic::workload_constants(settings, 300, 2);
  power_on_reset();
  bring_up(settings);

  worst = 0;
  for (int crossing = 0; crossing < 24; crossing++) begin
    result = send_crossing(tsb_traffic::latency_crossing(random));
    start = core_cycle;
    while (!(crossings_arrived > crossing && board.crossing_done(crossing) && hits_idle())) begin
      @(posedge clk_core);
      if (core_cycle - start > 3000) begin
        fail($sformatf("crossing %0d alone: stubs missing after 3000 cycles:%s", crossing, board.missing_report()));
        break;
      end
    end
    if (result.fired() > 0 && board.last_stub_cycle.exists(crossing) && arrival_cycle.exists(crossing)) begin
      latency = board.last_stub_cycle[crossing] - arrival_cycle[crossing];
      $display("crossing %0d: %0d votes, %0d stubs, %0d cycles", crossing, result.votes, result.fired(), latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("crossing %0d alone took %0d cycles from its last hit word to its last stub, over the %0d allowed",
                       crossing, latency, LATENCY_LIMIT));
      if (latency > worst) worst = latency;
    end
    wait_core_cycles(40);
  end
  wait_drained();
  $display("FIGURE latency_cycles %0d", worst);
  check_registers(1);
  print_totals();
endtask

// Lane drift: heavy crossings into one bank between light ones, saturating counts, groups that wait in a bin,
// and groups of two disjoint pairs
task automatic run_drift();
  tsb_config settings;
  crossing_stimulus stimulus;
  crossing_result result;
  int avoid[$];
  int bank;
  int bin;

  settings = new();
  tsb_traffic::workload_constants(settings, 16, 1);
  power_on_reset();
  bring_up(settings);
  bank = random.range(0, 11);
  $display("throttled bank %0d", bank);

  for (int crossing = 0; crossing < 160; crossing++) begin
    case (crossing % 4)
      0: stimulus = tsb_traffic::bank_crossing(random, 8, bank, avoid, 0.0);
      1: begin
        // one bin takes 36 votes, beyond the count's saturation
        stimulus = new();
        bin = tsb_traffic::pick_track_bin(random, bank, avoid);
        for (int track = 0; track < 6; track++) tsb_traffic::add_bin_track(stimulus, bin, 5 + 30 * track, 9);
        stimulus.finish();
      end
      2: stimulus = tsb_traffic::bank_crossing(random, 2, -1, avoid, 0.6);
      default: stimulus = (crossing % 16 == 3) ? tsb_traffic::bank_crossing(random, 0, -1, avoid, 0.0)
                                               : tsb_traffic::bank_crossing(random, 3, -1, avoid, 0.3);
    endcase
    void'(send_crossing(stimulus));
  end

  // groups of several votes that do not fire, in every queue entry of every bank
  for (int crossing = 0; crossing < 480; crossing++) void'(send_crossing(tsb_traffic::split_crossing(random, avoid)));

  // Groups of two disjoint pairs. A queue takes a marker in every crossing of its parity, so the bank that
  // changes every second crossing finds its queue 13 entries on, which visits all eight entries in turn.
  for (int crossing = 0; crossing < 720; crossing++) begin
    result = send_crossing(tsb_traffic::disjoint_crossing(random, crossing / 2 % 12, avoid));
    foreach (result.allowed[fired]) if (result.allowed[fired] != 128'd1 << (15 * 8 + 2)) fail("bench: a disjoint pairs bin allows more than 1111/2");
  end
  wait_drained(60000);
  check_registers(1);
  print_totals();
endtask

// Long stub_ready stalls with dense fires, many in one bank
task automatic run_stall();
  tsb_config settings;
  int avoid[$];
  int bank;

  settings = new();
  tsb_traffic::workload_constants(settings, 16, 1);
  power_on_reset();
  bring_up(settings);
  bank = random.range(0, 11);

  stall_mode = STUB_LONG_STALLS;
  for (int crossing = 0; crossing < 120; crossing++)
    void'(send_crossing(tsb_traffic::bank_crossing(random, random.range(4, 8), crossing % 2 == 0 ? bank : -1, avoid, 0.3)));
  wait_drained(150000);

  stall_mode = STUB_RANDOM_READY;
  for (int crossing = 0; crossing < 60; crossing++)
    void'(send_crossing(tsb_traffic::bank_crossing(random, random.range(4, 8), bank, avoid, 0.3)));
  wait_drained(60000);

  stall_mode = STUB_ALWAYS_READY;
  check_dropped_crossing(settings);
  check_registers(1);
  print_totals();
endtask

// One bank busy for over 512 crossings. Every bank gets two-plane words at two complementary addresses, so a
// scrub address that misses any address bit leaves one of them to match again 512 crossings later.
task automatic run_scrub();
  tsb_config settings;
  crossing_stimulus stimulus;
  crossing_result result;
  int avoid[$];
  int stale_bins[$];
  int bank;
  int address;
  int row;
  int index;
  localparam int FIRST = 3;
  localparam int PER_CROSSING = 5;
  localparam int LATER = 512;

  settings = new();
  tsb_traffic::workload_constants(settings, 16, 1);
  power_on_reset();
  bring_up(settings);
  bank = random.range(0, 11);

  // both addresses of each pair must hold a workload track
  for (int stale_bank = 0; stale_bank < 12; stale_bank++) begin
    do address = random.range(106, 149);
    while (!tsb_traffic::bin_reachable(12 * address + stale_bank) || !tsb_traffic::bin_reachable(12 * (255 - address) + stale_bank));
    stale_bins.push_back(12 * address + stale_bank);
    stale_bins.push_back(12 * (255 - address) + stale_bank);
  end
  avoid = stale_bins;
  $display("busy bank %0d, stale bins%s", bank, tsb_traffic::list_text(stale_bins));

  // Busy tracks take rows 4 + 36 k; the stale tracks sit between them, beyond the y window.
  for (int crossing = 0; crossing < FIRST + LATER + 8; crossing++) begin
    stimulus = tsb_traffic::bank_crossing(random, 5, bank, avoid, 0.0);
    for (int slot = 0; slot < PER_CROSSING; slot++) begin
      row = 22 + 36 * slot;
      index = (crossing - FIRST) * PER_CROSSING + slot;
      if (crossing >= FIRST && index < stale_bins.size())
        tsb_traffic::add_bin_track(stimulus, stale_bins[index], row, 10, 4'b0011);
      index = (crossing - FIRST - LATER) * PER_CROSSING + slot;
      if (crossing >= FIRST + LATER && index < stale_bins.size())
        tsb_traffic::add_bin_track(stimulus, stale_bins[index], row, 10, 4'b0110);
    end
    stimulus.finish();
    result = send_crossing(stimulus);
    foreach (stale_bins[stale]) if (result.allowed.exists(stale_bins[stale])) fail("bench: a stale-word bin fires in the model");
  end
  wait_drained(100000);
  check_registers(1);
  print_totals();
endtask

// Directed cases of the specification
task automatic run_directed();
  tsb_config settings;
  crossing_stimulus stimulus;
  crossing_result result;
  hit_item_t item;
  int start;
  longint waited;
  int avoid[$];

  settings = new();
  tsb_traffic::directed_constants(settings, 0);
  power_on_reset();
  bring_up(settings);

  // disjoint first pairs: only pairs 0011 and 1100 vote, the mask jumps from two planes to four
  stimulus = new();
  for (int plane = 0; plane < 4; plane++) stimulus.add_pixel(plane, 150, plane < 2 ? 50 : 90, 10);
  stimulus.finish();
  result = send_crossing(stimulus);
  if (result.fired() != 1 || result.votes != 2) fail("bench: the disjoint pairs case does not give one fire of two votes");

  // Nine groups in columns 10 and 11, eight kept. Each group is probed by its own track, at most
  // eight per crossing because the partner planes keep eight clusters too.
  stimulus = new();
  for (int row = 0; row <= 16; row += 2) stimulus.add_pixel(0, 10, row, 5);
  for (int row = 1; row <= 15; row += 2) stimulus.add_pixel(0, 11, row, 5);
  for (int entry = 1; entry < 9; entry++)
    tsb_traffic::add_probe(stimulus, 0, entry < 8 ? 21 : 20, entry < 8 ? 4 * entry + 1 : 32, 8 * (entry + 1));
  stimulus.finish();
  result = send_crossing(stimulus);
  if (result.fired() != 7 || result.cluster_drops[0] != 1) fail("bench: the nine groups case does not give seven fires");

  // a pixel that touches two open groups joins the lower entry
  stimulus = new();
  stimulus.add_pixel(1, 10, 0, 7);
  stimulus.add_pixel(1, 10, 2, 7);
  stimulus.add_pixel(1, 11, 1, 7);
  stimulus.add_pixel(1, 11, 2, 7);
  tsb_traffic::add_probe(stimulus, 1, 21, 2, 8);
  tsb_traffic::add_probe(stimulus, 1, 20, 4, 16);
  stimulus.finish();
  result = send_crossing(stimulus);
  if (result.fired() != 2) fail("bench: the two groups case does not give two fires");
  wait_drained();

  // the threshold drops two of ten groups before the eight-cluster limit counts
  write_register(ADDR_THRESHOLD + 8, 32'd5);
  stimulus = new();
  for (int entry = 0; entry < 10; entry++) begin
    stimulus.add_pixel(2, 150, 2 * entry, (entry == 2 || entry == 5) ? 2 : 12);
    if (entry != 3 && entry != 4) tsb_traffic::add_probe(stimulus, 2, 300, 4 * entry, 8 * (entry + 1));
  end
  stimulus.finish();
  result = send_crossing(stimulus);
  if (result.fired() != 6 || result.cluster_drops[2] != 0) fail("bench: the threshold case does not give six fires");
  wait_drained();
  write_register(ADDR_THRESHOLD + 8, 32'd0);

  // eleven groups: the eleventh pixel finds a full table, the ninth and tenth clusters pass the limit
  stimulus = new();
  for (int entry = 0; entry < 11; entry++) begin
    stimulus.add_pixel(3, 150, 2 * entry, 9);
    if (entry < 2 || entry > 4) tsb_traffic::add_probe(stimulus, 3, 300, 4 * entry, 8 * (entry + 1));
  end
  stimulus.finish();
  result = send_crossing(stimulus);
  if (result.fired() != 5 || result.hit_drops[3] != 1 || result.cluster_drops[3] != 2)
    fail("bench: the full table case does not give five fires");
  stimulus = new();
  for (int entry = 0; entry < 11; entry++) begin
    stimulus.add_pixel(1, 100, 2 * entry, 9);
    stimulus.add_pixel(2, 100, 2 * entry, 9);
  end
  stimulus.finish();
  void'(send_crossing(stimulus));
  wait_drained();
  check_counters();
  for (int plane = 0; plane < 4; plane++) begin
    write_register(ADDR_OVERFLOW + 12'(4 * plane), random.next());
    expect_register(ADDR_OVERFLOW + 12'(4 * plane), 32'h0, $sformatf("OVERFLOW%0d after its clear", plane));
  end

  // workload constants for the cases with random traffic
  tsb_traffic::workload_constants(settings, 300, 2);
  program_registers(settings);

  // plane 0 runs ahead while the other planes stop; it may finish 32 crossings and no more
  start = crossings_sent;
  for (int plane = 1; plane < 4; plane++) plane_crossing_limit[plane] = start;
  ahead_check = 1;
  most_ahead = 0;
  for (int crossing = 0; crossing < 40; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 2)));
  waited = 0;
  while (crossings_done[0] - start < AHEAD_LIMIT && waited < 4000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_core_cycles(400);
  if (crossings_done[0] - start != AHEAD_LIMIT)
    fail($sformatf("plane 0 stopped %0d crossings ahead of the others, the specification lets it run %0d ahead",
                   crossings_done[0] - start, AHEAD_LIMIT));
  if (!(hit_valid[0] && !hit_ready[0])) fail("plane 0 is not held back with hit0_ready low");
  for (int plane = 1; plane < 4; plane++) plane_crossing_limit[plane] = 32'h7FFF_FFFF;
  wait_drained();
  ahead_check = 0;
  $display("plane 0 ran at most %0d crossings ahead", most_ahead);

  // HOLD_HITS set in the middle of crossings
  for (int crossing = 0; crossing < 80; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 3.0, 2)));
  wait_core_cycles(60);
  write_register(ADDR_CONTROL, 32'h2);
  hold_expected = 1;
  wait_core_cycles(300);
  if (hits_idle()) fail("bench: the traffic ended before HOLD_HITS was set");
  expect_register(ADDR_CONTROL, 32'h2, "CONTROL with HOLD_HITS");
  hold_expected = 0;
  write_register(ADDR_CONTROL, 32'h0);
  wait_drained();
  check_counters();

  // pixels out of order and outside the sensor give undefined clusters but never stop the block
  stimulus = new();
  for (int plane = 0; plane < 4; plane++) stimulus.raw[plane] = 1;
  stimulus.words[0].push_back(pixel_word(120, 40, 9, 0));
  stimulus.words[0].push_back(pixel_word(110, 41, 9, 0));
  stimulus.words[0].push_back(pixel_word(120, 20, 9, 1));
  stimulus.words[1].push_back(pixel_word(330, 40, 9, 0));
  stimulus.words[1].push_back(pixel_word(511, 255, 15, 1));
  stimulus.words[2].push_back(pixel_word(121, 200, 9, 0));
  stimulus.words[2].push_back(pixel_word(121, 40, 9, 0));
  stimulus.words[2].push_back(pixel_word(121, 40, 9, 1));
  stimulus.words[3].push_back(24'h40_0000);
  stimulus.words[3].push_back(pixel_word(122, 40, 9, 1));
  stimulus.undefined = 1;
  void'(send_crossing(stimulus));
  for (int crossing = 0; crossing < 30; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 2)));
  wait_drained();
  check_registers(1);
  print_totals();
endtask

// Last hclk edge before a time, so that an address phase presented there is taken at the first edge after it
task automatic wait_last_hclk_edge_before(real time_ns);
  while ($realtime + HCLK_PERIOD_NS < time_ns) @(posedge hclk);
  if ($realtime >= time_ns) fail("bench: the access after the reset started late");
endtask

function automatic bit transfer_pending();
  return ahb_busy && !(data_phase_ours && hreadyout && !hresp);
endfunction

// Core reset alone in mid-traffic, bins reused across it, and in each cycle of a register access
task automatic run_reset_core();
  tsb_config settings;
  crossing_stimulus stimulus;
  int avoid[$];
  int reused_fired;
  int reused_pair;
  int stop [4];
  real release_ns;
  ahb_status_t status;
  logic [31:0] value;
  bit pending;
  bit in_data_phase;
  real assert_ns;
  string phase_text;

  settings = new();
  tsb_traffic::workload_constants(settings, 300, 2);
  power_on_reset();
  bring_up(settings);
  reused_fired = tsb_traffic::pick_track_bin(random, -1, avoid);
  avoid.push_back(reused_fired);
  reused_pair = tsb_traffic::pick_track_bin(random, -1, avoid);
  $display("reused bins %0d and %0d", reused_fired, reused_pair);

  // crossing 2 fires one bin, crossing 3 leaves another with planes 0 and 1, crossing 4 proves both done
  for (int crossing = 0; crossing < 60; crossing++) begin
    stimulus = new();
    if (crossing == 2) tsb_traffic::add_bin_track(stimulus, reused_fired, 100, 10);
    else if (crossing == 3) tsb_traffic::add_bin_track(stimulus, reused_pair, 100, 10, 4'b0011);
    else if (crossing == 4) tsb_traffic::add_bin_track(stimulus, tsb_traffic::pick_track_bin(random, -1, avoid), 100, 10);
    else stimulus = tsb_traffic::workload_crossing(random, 0.35, 1.52, 2);
    stimulus.finish();
    void'(send_crossing(stimulus));
  end

  // each plane stops one word into a different crossing
  stop = '{50, 44, 47, 41};
  for (int plane = 0; plane < 4; plane++) begin
    plane_word_budget[plane] = 1;
    foreach (hit_queue[plane][index]) if (hit_queue[plane][index].crossing < stop[plane]) plane_word_budget[plane]++;
  end
  while (!(board.current > 4)) @(posedge clk_core);
  while (!(plane_word_budget[0] == 0 && plane_word_budget[1] == 0 && plane_word_budget[2] == 0 && plane_word_budget[3] == 0))
    @(posedge clk_core);
  wait_core_cycles(random.range(0, 30));
  $display("core reset with planes at crossings %0d %0d %0d %0d, stubs checked up to crossing %0d",
           crossings_done[0], crossings_done[1], crossings_done[2], crossings_done[3], board.current);

  // rst_core_n alone, an access during it, and one at the first hclk edge after it
  @(posedge hclk);
  #(random.range(1, 24) + 0.37);
  assert_core_reset();
  release_ns = $realtime - 0.5 + RESET_NS;
  fork
    begin
      #(RESET_NS - 0.5);
      rst_core_n = 1'b1;
    end
  join_none
  repeat (2) @(posedge hclk);
  ahb_read(ADDR_THRESHOLD, value, status);
  if (status != AHB_ERROR) fail($sformatf("read during the core reset answered %s", status_text(status)));
  wait_last_hclk_edge_before(release_ns);
  ahb_write(ADDR_THRESHOLD, 32'h21, status);
  $display("write at the first hclk edge after the core reset: hresp %0d", status == AHB_ERROR);
  if (status == AHB_ABORTED) fail("write after the core reset did not finish");
  if (status == AHB_OKAY) apply_write(ADDR_THRESHOLD, 32'h21);
  ahb_read(ADDR_STATUS, value, status);
  if (status == AHB_OKAY && core_cycle - core_release_cycle < CLEAR_CYCLES && value[0])
    fail("STATUS.CLEAR_DONE is set before the bank memories can have been cleared");
  wait_core_out_of_reset();
  check_reset_values();

  // the receiver restarts all planes at crossing 0; the reused bins give exactly the model's stubs
  bring_up(settings);
  for (int crossing = 0; crossing < 40; crossing++) begin
    stimulus = new();
    if (crossing == 2) tsb_traffic::add_bin_track(stimulus, reused_fired, 100, 10);
    else if (crossing == 3) tsb_traffic::add_bin_track(stimulus, reused_pair, 100, 10, 4'b1100);
    else stimulus = tsb_traffic::workload_crossing(random, 0.35, 1.52, 2);
    stimulus.finish();
    void'(send_crossing(stimulus));
  end
  wait_drained();
  check_registers(1);

  // rst_core_n in each cycle of a register write: the write never comes back after the reset. An access
  // that the core had served may still end with OKAY within three hclk cycles of the assertion.
  for (int step = 0; step < 10; step++) begin
    pending = 0;
    fork
      begin
        if (step % 2 == 0) ahb_write(ADDR_CONTROL, 32'h2, status);
        else ahb_write(ADDR_THRESHOLD + 4, 32'h5A, status);
      end
      begin
        #(3.0 + 17.0 * step);
        pending = transfer_pending();
        in_data_phase = data_phase_ours;
        assert_ns = $realtime;
        phase_text = $sformatf("at %0.3f ns, data phase %b, hreadyout %b, hresp %b", $realtime, data_phase_ours,
                               hreadyout, hresp);
        assert_core_reset();
        fork
          begin
            #(RESET_NS - 0.5);
            rst_core_n = 1'b1;
          end
        join_none
      end
    join
    if (pending && status == AHB_OKAY && (!in_data_phase || $realtime - assert_ns > 3 * HCLK_PERIOD_NS))
      fail($sformatf("step %0d: an access waiting for the core at its reset (%s) ended with OKAY at %0.3f ns", step,
                     phase_text, $realtime));
    if (pending && status == AHB_OKAY)
      $display("step %0d: OKAY %0.1f ns after the core reset, for an access that the core had served", step,
               $realtime - assert_ns);
    while (!rst_core_n) @(posedge hclk);
    wait_core_out_of_reset();
    check_reset_values();
  end

  bring_up(settings);
  for (int crossing = 0; crossing < 20; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 2)));
  wait_drained();
  check_registers(1);
  print_totals();
endtask

// hreadyout and hresp while hresetn is low
function automatic void check_bus_in_reset(string transfer_text, real delay_ns, int hclk_edge);
  string when;
  when = hclk_edge == 0 ? "just after the assertion" : $sformatf("at hclk edge %0d of the reset", hclk_edge);
  if (hreadyout !== 1'b1 || hresp !== 1'b0)
    fail($sformatf("%s with hresetn asserted %0.1f ns after its address phase, hreadyout %b and hresp %b %s, expected 1 and 0",
                   transfer_text, delay_ns, hreadyout, hresp, when));
endfunction

// Bus reset in the hclk cycle after an address phase, with the bus IDLE from there on
task automatic reset_bus_after_address_phase(tsb_config settings, bit write, real delay_ns);
  logic [11:0] target;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] value;
  ahb_status_t status;
  string transfer_text;
  real release_ns;
  int hclk_edges;

  target = ADDR_PAIR + OFFSET_YWINDOW;
  old_value = registers.read_register(target);
  new_value = old_value == settings.ywindow_register[0] ? ((32'(390) << 16) | (32'(-390) & 32'h3FF))
                                                        : settings.ywindow_register[0];
  transfer_text = write ? $sformatf("write of %03h", target) : $sformatf("read of %03h", target);

  // Start in the middle of an idle cycle, so that the address phase falls on the next hclk edge
  @(posedge hclk);
  #(HCLK_PERIOD_NS / 2.0);
  fork
    begin
      if (write) ahb_write(target, new_value, status);
      else ahb_read(target, value, status);
    end
    begin
      @(posedge hclk);
      #(delay_ns);
      if (!data_phase_ours || hsel || htrans != TRANS_IDLE)
        fail($sformatf("bench: the %s is not in its data phase with the bus IDLE when hresetn falls", transfer_text));
      hresetn = 1'b0;
      release_ns = $realtime + RESET_NS;

      #0.5;
      check_bus_in_reset(transfer_text, delay_ns, 0);
      hclk_edges = 0;
      while ($realtime + HCLK_PERIOD_NS < release_ns) begin
        @(posedge hclk);
        hclk_edges++;
        check_bus_in_reset(transfer_text, delay_ns, hclk_edges);
      end

      #(release_ns - $realtime);
      hresetn = 1'b1;
    end
  join
  $display("%s, hresetn %0.1f ns after its address phase: %0d hclk edges of the reset checked", transfer_text,
           delay_ns, hclk_edges);

  // the transfer is lost, or the write applied whole
  read_register(target, value);
  if (write && value == new_value) registers.write_register(target, new_value);
  else if (value != old_value)
    fail($sformatf("%03h reads %08h after a bus reset in the data phase of a %s, expected %08h%s", target, value,
                   transfer_text, old_value, write ? $sformatf(" or %08h", new_value) : ""));
endtask

// Bus reset alone in each cycle of a register write while the core carries on
task automatic run_reset_bus();
  tsb_config settings;
  logic [11:0] target;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] value;
  logic [11:0] other;
  ahb_status_t status;
  real release_ns;

  // windows of 400 and 390 and thresholds of 0 and 1 pass every doublet and cluster alike
  settings = new();
  tsb_traffic::workload_constants(settings, 400, 0);
  power_on_reset();
  bring_up(settings);
  for (int crossing = 0; crossing < 1200; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 1)));

  for (int step = 0; step < 16; step++) begin
    if (step % 3 == 2) begin
      target = ADDR_THRESHOLD + 12;
      new_value = registers.read_register(target) ^ 32'h1;
    end else begin
      target = ADDR_PAIR + 12'(32 * (step % 6)) + OFFSET_YWINDOW;
      new_value = registers.read_register(target) == settings.ywindow_register[step % 6]
                  ? ((32'(390) << 16) | (32'(-390) & 32'h3FF)) : settings.ywindow_register[step % 6];
    end
    old_value = registers.read_register(target);

    fork
      ahb_write(target, new_value, status);
      begin
        #(3.0 + 14.0 * step);
        hresetn = 1'b0;
        release_ns = $realtime + RESET_NS;
      end
    join
    fork
      begin
        #(release_ns - $realtime);
        hresetn = 1'b1;
      end
    join_none

    // an access at the first or second edge after the release is served
    wait_last_hclk_edge_before(release_ns);
    if (step % 2 == 1) @(posedge hclk);
    if (step % 4 < 2) begin
      ahb_read(ADDR_ID, value, status);
      if (status != AHB_OKAY || value !== ID_VALUE)
        fail($sformatf("step %0d: read of ID at edge %0d after the bus reset answered %s %08h", step, step % 2 + 1,
                       status_text(status), value));
    end else begin
      other = ADDR_PAIR + 12'(32 * ((step + 3) % 6)) + OFFSET_SLOPE_OFFSET;
      ahb_write(other, registers.read_register(other), status);
      if (status != AHB_OKAY)
        fail($sformatf("step %0d: write at edge %0d after the bus reset answered %s", step, step % 2 + 1, status_text(status)));
    end

    // the interrupted write took effect whole or not at all
    read_register(target, value);
    if (value == new_value) registers.write_register(target, new_value);
    else if (value != old_value)
      fail($sformatf("step %0d: %03h reads %08h after a bus reset, neither the old %08h nor the new %08h", step, target,
                     value, old_value, new_value));
  end

  // hresetn in the cycle after the address phase of a read and of a write
  for (int index = 0; index < 4; index++) reset_bus_after_address_phase(settings, index % 2 == 1, index < 2 ? 1.7 : 22.3);

  check_registers(0);
  wait_drained(60000);
  check_registers(1);
  print_totals();
endtask

// Both resets together, from a random start and from the middle of traffic
task automatic run_reset_both();
  tsb_config settings;
  ahb_status_t status;
  logic [31:0] value;
  real release_ns;

  settings = new();
  tsb_traffic::workload_constants(settings, 300, 2);
  power_on_reset();
  wait_core_out_of_reset();
  check_reset_values();

  for (int step = 0; step < 3; step++) begin
    bring_up(settings);
    for (int crossing = 0; crossing < 40; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 2)));
    wait_core_cycles(random.range(20, 120));
    fork
      ahb_read(ADDR_STUB_COUNT, value, status);
      begin
        // Core clock edges sit at times ending in 5 ps and the wait starts at one, so an offset ending in 5 ps
        // keeps the reset off every edge, where the port monitors would race it
        #(random.range(1, 150) + 0.215);
        assert_core_reset();
        hresetn = 1'b0;
        release_ns = $realtime - 0.5 + RESET_NS;
      end
    join
    fork
      begin
        #(release_ns - $realtime);
        rst_core_n = 1'b1;
        hresetn = 1'b1;
      end
    join_none

    // an access at the first edge after the release finishes, with ERROR while the core is still in reset
    wait_last_hclk_edge_before(release_ns);
    ahb_read(ADDR_ID, value, status);
    if (status == AHB_ABORTED || (status == AHB_OKAY && value !== ID_VALUE))
      fail($sformatf("read of ID after both resets answered %s %08h", status_text(status), value));
    wait_core_out_of_reset();
    check_reset_values();
  end

  bring_up(settings);
  for (int crossing = 0; crossing < 40; crossing++) void'(send_crossing(tsb_traffic::workload_crossing(random, 0.35, 1.52, 2)));
  wait_drained();
  check_registers(1);
  print_totals();
endtask

// Slave protocol, register map and counters
task automatic run_ahb();
  tsb_config settings;
  ahb_request_t requests[$];
  ahb_status_t statuses[$];
  logic [31:0] read_data[$];
  ahb_status_t status;
  logic [31:0] value;
  logic [31:0] pattern;
  logic [11:0] unlisted[$];
  logic [11:0] address;
  crossing_stimulus stimulus;

  power_on_reset();
  wait_core_out_of_reset();
  check_reset_values();
  wait_clear_done();

  // IDLE and BUSY in a burst, served as single transfers
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD, 0, 3'd2, TRANS_IDLE));
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD, 32'h11));
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD + 4, 32'h0, 3'd2, TRANS_BUSY));
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD + 4, 32'h22, 3'd2, TRANS_SEQ));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD + 8, 32'h0, 3'd2, TRANS_BUSY));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD, 32'h0, 3'd2, TRANS_SEQ));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD, 32'h0, 3'd2, TRANS_IDLE));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD + 4));
  ahb_call(requests, statuses, read_data);
  foreach (statuses[index]) if (statuses[index] != AHB_OKAY) fail($sformatf("burst transfer %0d answered %s", index, status_text(statuses[index])));
  if (read_data[5] !== 32'h11 || read_data[7] !== 32'h22) fail($sformatf("burst reads %08h %08h", read_data[5], read_data[7]));
  apply_write(ADDR_THRESHOLD, 32'h11);
  apply_write(ADDR_THRESHOLD + 4, 32'h22);

  // back to back, each address phase in the data phase before
  requests.delete();
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD + 8, 32'h33));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD + 8));
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD + 8, 32'h44));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD + 8));
  requests.push_back(ahb_request(1'b0, ADDR_ID));
  ahb_call(requests, statuses, read_data);
  foreach (statuses[index]) if (statuses[index] != AHB_OKAY) fail($sformatf("back-to-back transfer %0d answered %s", index, status_text(statuses[index])));
  if (read_data[1] !== 32'h33 || read_data[3] !== 32'h44 || read_data[4] !== ID_VALUE)
    fail($sformatf("back-to-back reads %08h %08h %08h", read_data[1], read_data[3], read_data[4]));
  apply_write(ADDR_THRESHOLD + 8, 32'h44);

  // transfers to another slave, which inserts waits, are not taken
  requests.delete();
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD + 12, 32'h99, 3'd2, TRANS_NONSEQ, 1'b0, 8'd3));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD + 12));
  requests.push_back(ahb_request(1'b1, ADDR_THRESHOLD + 12, 32'h77, 3'd2, TRANS_NONSEQ, 1'b0));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD + 12));
  ahb_call(requests, statuses, read_data);
  if (statuses[1] != AHB_OKAY || statuses[3] != AHB_OKAY || read_data[1] !== 32'h0 || read_data[3] !== 32'h0)
    fail($sformatf("a write to another slave reached THRESHOLD3 (%08h %08h)", read_data[1], read_data[3]));

  // ERROR for unlisted addresses, other sizes, misalignment; nothing changes
  unlisted = '{12'h00C, 12'h040, 12'h044, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h1B4, 12'h1BC, 12'h1C0,
               12'h200, 12'h7FC, 12'h800, 12'hFFC};
  foreach (unlisted[index]) begin
    ahb_write(unlisted[index], 32'hFFFF_FFFF, status);
    if (status != AHB_ERROR) fail($sformatf("write to unlisted %03h answered %s", unlisted[index], status_text(status)));
    ahb_read(unlisted[index], value, status);
    if (status != AHB_ERROR) fail($sformatf("read of unlisted %03h answered %s", unlisted[index], status_text(status)));
  end
  for (int size = 0; size < 8; size++) begin
    if (size == 2) continue;
    ahb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, status, 3'(size));
    if (status != AHB_ERROR) fail($sformatf("write of size %0d answered %s", size, status_text(status)));
    ahb_read(ADDR_ID, value, status, 3'(size));
    if (status != AHB_ERROR) fail($sformatf("read of size %0d answered %s", size, status_text(status)));
  end
  foreach (unlisted[index]) begin
    address = ADDR_THRESHOLD + 12'(index % 3 + 1);
    if (index % 2 == 1) address = ADDR_PAIR + 12'(32 * (index % 6)) + 12'(index % 3 + 1);
    ahb_write(address, 32'hFFFF_FFFF, status);
    if (status != AHB_ERROR) fail($sformatf("misaligned write to %03h answered %s", address, status_text(status)));
    ahb_read(address, value, status);
    if (status != AHB_ERROR) fail($sformatf("misaligned read of %03h answered %s", address, status_text(status)));
  end
  requests.delete();
  requests.push_back(ahb_request(1'b1, 12'h00C, 32'h1));
  requests.push_back(ahb_request(1'b1, ADDR_CONTROL, 32'h2, 3'd0));
  requests.push_back(ahb_request(1'b0, ADDR_THRESHOLD));
  ahb_call(requests, statuses, read_data);
  if (statuses[0] != AHB_ERROR || statuses[1] != AHB_ERROR || statuses[2] != AHB_OKAY || read_data[2] !== 32'h11)
    fail("an ERROR response followed by an OKAY transfer went wrong");

  // writes to ID and STATUS are ignored with OKAY
  write_register(ADDR_ID, 32'hFFFF_FFFF);
  write_register(ADDR_STATUS, 32'h0);
  check_registers(0);
  expect_register(ADDR_STATUS, 32'h1, "STATUS");

  // every read-write register: ones, zeros and random values
  for (int address_value = 0; address_value < 12'h1C0; address_value += 4) begin
    address = 12'(address_value);
    if (tsb_config::rw_mask(address) == 0) continue;
    for (int round = 0; round < 3; round++) begin
      pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : random.next();
      if (address == ADDR_CONTROL) pattern[0] = 1'b0;
      write_register(address, pattern);
      expect_register(address, pattern & tsb_config::rw_mask(address), $sformatf("register %03h", address));
    end
  end
  check_registers(0);
  write_register(ADDR_CONTROL, 32'h0);

  // counters: traffic with overflows, then a clear by a write of any value
  settings = new();
  tsb_traffic::workload_constants(settings, 300, 2);
  program_registers(settings);
  for (int crossing = 0; crossing < 30; crossing++) begin
    stimulus = tsb_traffic::workload_crossing(random, 0.35, 1.52, 2);
    if (crossing % 5 == 0) begin
      for (int entry = 0; entry < 12; entry++) stimulus.add_pixel(crossing / 5 % 4, 100, 2 * entry, 9);
      stimulus.finish();
    end
    void'(send_crossing(stimulus));
  end
  wait_drained();
  check_counters();
  for (int address_value = ADDR_OVERFLOW; address_value <= ADDR_READ_COUNT; address_value += 4) begin
    write_register(12'(address_value), random.next());
    expect_register(12'(address_value), 32'h0, $sformatf("counter %03h after its clear", address_value));
  end

  // every transfer while the core is in reset gets ERROR and changes nothing
  fork
    begin
      @(posedge hclk);
      #7.3;
      assert_core_reset();
      #(RESET_NS - 0.5);
      rst_core_n = 1'b1;
    end
    begin
      repeat (2) @(posedge hclk);
      ahb_write(ADDR_CONTROL, 32'h2, status);
      if (status != AHB_ERROR) fail($sformatf("write during the core reset answered %s", status_text(status)));
      ahb_read(ADDR_ID, value, status);
      if (status != AHB_ERROR) fail($sformatf("read during the core reset answered %s", status_text(status)));
      ahb_write(ADDR_THRESHOLD, 32'h5, status);
      if (status != AHB_ERROR) fail($sformatf("write during the core reset answered %s", status_text(status)));
    end
  join
  wait_core_out_of_reset();
  check_reset_values();
  print_totals();
endtask

// Eight to ten open groups per plane in dense columns, with thresholds that drop some clusters
task automatic run_groups();
  tsb_config settings;

  settings = new();
  tsb_traffic::workload_constants(settings, 400, 0);
  power_on_reset();
  bring_up(settings);
  clear_cluster_counters();

  // Idle planes show random words. In odd phases the words also come with gaps, so the head register
  // empties between pixels of one column while a group is open there.
  hit_idle_noise = 1;
  for (int phase = 0; phase < 6; phase++) begin
    // narrow y windows in odd phases, so that a stub depends on the exact cluster centroids
    hit_gap_percent = phase % 2 == 1 ? 25 : 0;
    tsb_traffic::workload_constants(settings, phase % 2 == 1 ? 3 : 400, 0);
    for (int plane = 0; plane < 4; plane++) settings.threshold_register[plane] = phase < 2 ? 0 : 32'(random.range(0, 24));
    program_registers(settings);
    for (int crossing = 0; crossing < 30; crossing++)
      void'(send_crossing(tsb_traffic::group_crossing(random, 0.2 + 0.05 * (crossing % 4))));
    wait_drained(60000);
    check_counters();
  end
  hit_gap_percent = 0;
  check_registers(1);
  print_totals();
endtask

// Lane products at exact bin edges. In each group, random constants of pair 5 put one doublet exactly on a
// slope edge and an intercept edge of the probe bin, from inside or from outside, so a product that is off by
// one unit in that direction moves the vote out. Pair 3 adds two other planes to the bin, so the bin fires
// exactly when the probe vote lands there. Filler clusters on plane 0, outside every y window, move the probe
// doublet over all eight lane positions.
task automatic probe_lane_products(int groups);
  tsb_config settings;
  crossing_stimulus stimulus;
  crossing_result result;
  localparam int SLOPE_BIN = 20;
  localparam int INTERCEPT_BIN = 30;
  localparam int WINDOW = 12;
  int x0;
  int dx;
  int y0;
  int slope_k;
  int icpt_k;
  int slope_edge;
  int icpt_edge;
  logic [11:0] base;

  settings = new();
  for (int pair = 0; pair < PAIRS; pair++)
    settings.set_pair(pair, 0, 1024 * SLOPE_BIN + 512, 0, 8192 * INTERCEPT_BIN + 4096, -WINDOW, WINDOW);
  program_registers(settings);

  for (int group = 0; group < groups; group++) begin
    x0 = random.range(0, 638);
    dx = random.range(-x0, 638 - x0);
    slope_k = sign_extend(random.next(), 12);
    icpt_k = sign_extend(random.next(), 12);
    slope_edge = group % 2 == 0 ? 0 : 1023;
    icpt_edge = group / 2 % 2 == 0 ? 0 : 8191;
    settings.set_pair(3, 0, 1024 * SLOPE_BIN + 512, 0, 8192 * INTERCEPT_BIN + 4096 - 1024 * x0, -WINDOW, WINDOW);
    settings.set_pair(5, slope_k, 1024 * SLOPE_BIN + slope_edge - dx * slope_k, icpt_k,
                      8192 * INTERCEPT_BIN + icpt_edge - 1024 * x0 - dx * icpt_k, -WINDOW, WINDOW);
    write_register(ADDR_PAIR + 3 * PAIR_STRIDE + OFFSET_ICPT_OFFSET, settings.icpt_offset_register[3]);
    base = ADDR_PAIR + 5 * PAIR_STRIDE;
    write_register(base + OFFSET_SLOPE_K, settings.slope_k_register[5]);
    write_register(base + OFFSET_SLOPE_OFFSET, settings.slope_offset_register[5]);
    write_register(base + OFFSET_ICPT_K, settings.icpt_k_register[5]);
    write_register(base + OFFSET_ICPT_OFFSET, settings.icpt_offset_register[5]);

    for (int fillers = 0; fillers < 8; fillers++) begin
      stimulus = new();
      y0 = 2 * random.range(5, 150);
      stimulus.add_cluster(1, x0, y0 - 10, 15);
      stimulus.add_cluster(2, x0, y0, 15);
      stimulus.add_cluster(3, x0 + dx, y0 + 10, 15);
      for (int filler = 0; filler < fillers; filler++) stimulus.add_pixel(0, random.range(0, 319), y0 / 2 + 20 + 2 * filler, 9);
      stimulus.finish();
      result = send_crossing(stimulus);
      if (result.fired() != 1 || !result.allowed.exists(SLOPE_BIN * 64 + INTERCEPT_BIN))
        fail("bench: a lane product probe does not fire its bin in the model");
    end
    wait_drained(3000);
  end
endtask

// Bin edges in every lane, and each plane in turn held 32 crossings ahead at many crossing counter phases
task automatic run_edges();
  tsb_config settings;
  int start;
  longint waited;

  settings = new();
  tsb_traffic::workload_constants(settings, 2, 0);
  power_on_reset();
  bring_up(settings);
  clear_cluster_counters();

  // Single-pixel clusters give even x, so with the workload constants the intercept sits on a multiple of
  // 512; an offset just below zero puts many votes within 128 of an intercept bin edge, likewise for slope.
  for (int round = 0; round < 12; round++) begin
    tsb_traffic::workload_constants(settings, 2, 0);
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (round % 3 != 1)
        settings.icpt_offset_register[pair] = 32'(-64 * 1024 - random.range(1, round % 3 == 0 ? 128 : 600)) & 32'hFF_FFFF;
      if (round % 3 != 0)
        settings.slope_offset_register[pair] = 32'(24 * 1024 + 512 - random.range(1, round % 3 == 1 ? 128 : 600)) & 32'hFF_FFFF;
    end
    program_registers(settings);
    for (int crossing = 0; crossing < 30; crossing++) void'(send_crossing(tsb_traffic::edge_crossing(random, 4)));
    wait_drained(60000);
  end
  check_counters();
  probe_lane_products(48);
  program_registers(settings);

  // the crossing counters wrap several times with one plane ahead
  ahead_check = 1;
  for (int round = 0; round < 12; round++) begin
    start = crossings_sent;
    for (int plane = 0; plane < 4; plane++) if (plane != round % 4) plane_crossing_limit[plane] = start;
    most_ahead = 0;
    for (int crossing = 0; crossing < 36 + round % 5; crossing++) void'(send_crossing(tsb_traffic::edge_crossing(random, 1)));
    waited = 0;
    while (crossings_done[round % 4] - start < AHEAD_LIMIT && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core_cycles(200);
    if (crossings_done[round % 4] - start != AHEAD_LIMIT)
      fail($sformatf("plane %0d stopped %0d crossings ahead of the others at crossing %0d, the specification lets it run %0d ahead",
                     round % 4, crossings_done[round % 4] - start, start, AHEAD_LIMIT));
    for (int plane = 0; plane < 4; plane++) plane_crossing_limit[plane] = 32'h7FFF_FFFF;
    if (round % 3 == 2) wait_drained();
  end
  wait_drained();
  ahead_check = 0;
  check_registers(1);
  print_totals();
endtask
