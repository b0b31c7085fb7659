// Front end from hit words to lane items, against the specification's clustering and doublet rules
module tb_front;
  import tsb_pkg::*;

  `include "front_model.svh"

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = !clk;

  logic                     clock_gate_test = 0;
  logic [3:0]               hit_valid;
  logic [3:0][23:0]         hit_data;
  logic [3:0]               hit_ready;
  logic                     hold_hits;
  logic [3:0][7:0]          threshold;
  pair_config_t [5:0]       pair_config;
  logic [3:0]               cluster_drop;
  logic [3:0]               hit_drop;
  logic [3:0]               loader_snoop;
  logic [3:0]               loader_read;
  logic [7:0]               lane_valid;
  lane_item_t [7:0]         lane_item;
  logic [7:0]               lane_credit;

  tsb_front dut (.*);

  // stimulus and expected votes per crossing
  hit_word_t      words[4][$];
  int             word_crossing[4][$];
  int             expected[$][int];
  int             expected_votes = 0;
  int             crossings = 0;
  cluster_model   model = new();
  int             errors = 0;
  int             kept_clusters[4] = '{0, 0, 0, 0};
  int             cycle = 0;

  function automatic hit_word_t pixel_word(int column, int row, bit last);
    hit_word_t word;
    word.last = last;
    word.empty = 0;
    word.charge = 4'($urandom_range(1, 15));
    word.column = 9'(column);
    word.row = 8'(row);
    word.spare = 0;
    return word;
  endfunction

  function automatic int poisson(real mean);
    real limit;
    real product;
    int count;
    limit = $exp(-mean);
    product = 1.0;
    count = -1;
    do begin
      count++;
      product = product * ($urandom_range(0, 1000000) / 1000000.0);
    end while (product > limit);
    return count;
  endfunction

  // one crossing: single-pixel clusters at separate columns, or small blobs; a few planes get eight to ten
  int heavy_percent = 2;

  task automatic add_crossing(real mean, bit blobs);
    model_pixel_t pixels[4][$];
    for (int p = 0; p < 4; p++) begin
      int count;
      int column;
      count = poisson(mean);
      if ($urandom_range(0, 99) < heavy_percent) count = $urandom_range(8, 10);
      column = $urandom_range(0, 20);
      for (int n = 0; n < count && column <= 316; n++) begin
        add_pixel(pixels[p], column, $urandom_range(0, 191));
        if (blobs && pixels[p][$].row < 191) begin
          add_pixel(pixels[p], column, pixels[p][$].row + 1);
          add_pixel(pixels[p], column + 1, pixels[p][$].row);
        end
        column = column + $urandom_range(3, 40);
      end
    end
    push_crossing(pixels);
  endtask

  // the top-level reference workload: Poisson tracks (0.35) in a band of 128 columns, Poisson noise (1.52)
  // of one to four pixels, so about 2.8 hit words and 1.9 clusters per plane
  task automatic add_band_crossing();
    model_pixel_t pixels[4][$];
    repeat (poisson(0.35)) begin
      int step;
      int column;
      int row;
      int row_step;
      step = 4 * ($urandom_range(0, 6) - 3);
      column = $urandom_range(96 + (step < 0 ? -3 * step : 0), 223 - (step > 0 ? 3 * step : 0));
      row_step = $urandom_range(0, 2) - 1;
      row = $urandom_range(3, 188);
      for (int p = 0; p < 4; p++) add_pixel(pixels[p], column + p * step, row + p * row_step);
    end
    for (int p = 0; p < 4; p++) begin
      repeat (poisson(1.52)) begin
        int column;
        int row;
        int shape;
        column = $urandom_range(96, 223);
        row = $urandom_range(0, 191);
        shape = $urandom_range(0, 19);
        add_pixel(pixels[p], column, row);
        if (shape >= 14) add_pixel(pixels[p], column, row + 1);
        if (shape >= 17) add_pixel(pixels[p], column + 1, row);
        if (shape >= 19) add_pixel(pixels[p], column + 1, row + 1);
      end
    end
    push_crossing(pixels);
  endtask

  function automatic void add_pixel(ref model_pixel_t pixels[$], input int column, input int row);
    model_pixel_t pixel;
    if (row > 191) return;
    pixel.column = column;
    pixel.row = row;
    pixel.charge = 0;
    pixel.last = 0;
    pixels.push_back(pixel);
  endfunction

  // sort, drop repeated pixels, queue the words and the expected votes
  task automatic push_crossing(model_pixel_t raw[4][$]);
    model_cluster_t clusters[4][$];
    int key;
    for (int p = 0; p < 4; p++) begin
      model_pixel_t pixels[$];
      raw[p].sort() with (item.column * 256 + item.row);
      foreach (raw[p][n]) begin
        if (n == 0 || raw[p][n].column != raw[p][n - 1].column || raw[p][n].row != raw[p][n - 1].row) pixels.push_back(raw[p][n]);
      end
      foreach (pixels[n]) begin
        words[p].push_back(pixel_word(pixels[n].column, pixels[n].row, n == pixels.size() - 1));
        word_crossing[p].push_back(crossings);
      end
      if (pixels.size() == 0) begin
        hit_word_t trailer;
        trailer = '0;
        trailer.last = 1;
        trailer.empty = 1;
        words[p].push_back(trailer);
        word_crossing[p].push_back(crossings);
      end
      model.run(pixels, 0);
      clusters[p] = model.kept;
      kept_clusters[p] += model.kept.size();
    end
    expected.push_back('{default: 0});
    expected[crossings].delete();
    for (int k = 0; k < 6; k++) begin
      foreach (clusters[model_lower(k)][a]) begin
        foreach (clusters[model_upper(k)][b]) begin
          int bin;
          bin = model_doublet(clusters[model_lower(k)][a].x, clusters[model_lower(k)][a].y,
                              clusters[model_upper(k)][b].x, clusters[model_upper(k)][b].y, pair_config[k]);
          if (bin >= 0) begin
            key = bin * 16 + int'(model_mask(k));
            if (expected[crossings].exists(key)) expected[crossings][key]++;
            else expected[crossings][key] = 1;
            expected_votes++;
          end
        end
      end
    end
    crossings++;
  endtask

  // hit drivers; a plane may be stopped to let another run ahead
  bit plane_enable[4] = '{1, 1, 1, 1};
  int gap_percent = 0;
  int sent_crossings[4] = '{0, 0, 0, 0};
  for (genvar p = 0; p < 4; p++) begin : g_driver
    initial begin
      hit_valid[p] = 0;
      hit_data[p] = '0;
      wait (rst_n);
      forever begin
        @(negedge clk);
        if (hit_valid[p] && hit_ready[p]) begin
        end
        if (!hit_valid[p] && words[p].size() > 0 && plane_enable[p] && $urandom_range(0, 99) >= gap_percent &&
            (pace_start < 0 || 2 * (cycle - pace_start) >= 7 * (word_crossing[p][0] - pace_base))) begin
          hit_valid[p] = 1;
          hit_data[p] = words[p][0];
        end
      end
    end

    always @(posedge clk) begin
      if (hit_valid[p] && hit_ready[p]) begin
        void'(words[p].pop_front());
        void'(word_crossing[p].pop_front());
        if (hit_data[p][23]) sent_crossings[p]++;
        #1;
        hit_valid[p] = 0;
      end
    end
  end

  // voter side: each lane's FIFO drains at random and returns a credit per freed entry
  int drain_percent = 100;
  int pace_start = -1;
  int pace_base = 0;
  int queued[8];
  int outstanding[8];
  int lane_crossing[8];
  int received_votes = 0;
  int last_item_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    for (int l = 0; l < 8; l++) begin
      if (lane_credit[l]) outstanding[l]--;
      if (lane_valid[l]) begin
        lane_item_t item;
        item = lane_item[l];
        outstanding[l]++;
        queued[l]++;
        last_item_cycle = cycle;
        if (outstanding[l] > LANE_CREDITS) begin
          $display("ERROR lane %0d has %0d items outstanding", l, outstanding[l]);
          errors++;
        end
        if (lane_crossing[l] >= crossings) begin
          $display("ERROR lane %0d sent an item beyond the last crossing", l);
          errors++;
        end else begin
          if (item.tag != 9'(lane_crossing[l])) begin
            $display("ERROR lane %0d tag %0d, expected %0d", l, item.tag, lane_crossing[l] % 512);
            errors++;
          end
          if (item.vote) begin
            int key;
            key = (int'(item.addr) * 12 + int'(item.bank)) * 16 + int'(item.mask);
            if (item.bank > 11 || !expected[lane_crossing[l]].exists(key)) begin
              $display("ERROR crossing %0d lane %0d: unexpected vote bank %0d addr %0d mask %b", lane_crossing[l], l, item.bank, item.addr, item.mask);
              errors++;
            end else begin
              expected[lane_crossing[l]][key]--;
              if (expected[lane_crossing[l]][key] == 0) expected[lane_crossing[l]].delete(key);
            end
            received_votes++;
          end
          if (item.last) lane_crossing[l]++;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int l = 0; l < 8; l++) begin
      lane_credit[l] = 0;
      if (queued[l] > 0 && $urandom_range(0, 99) < drain_percent) begin
        queued[l]--;
        lane_credit[l] = 1;
      end
    end
  end

  // loader counter pulses over the whole test
  int counted_snoops[4] = '{0, 0, 0, 0};
  int counted_reads[4] = '{0, 0, 0, 0};
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      counted_snoops[p] += int'(loader_snoop[p]);
      counted_reads[p] += int'(loader_read[p]);
    end
  end

  // a crossing is checked once every lane has passed it
  int checked = 0;
  always @(posedge clk) begin
    int slowest;
    slowest = lane_crossing[0];
    for (int l = 1; l < 8; l++) if (lane_crossing[l] < slowest) slowest = lane_crossing[l];
    while (checked < slowest) begin
      if (expected[checked].num() != 0) begin
        $display("ERROR crossing %0d: %0d expected votes never came", checked, expected[checked].num());
        errors++;
      end
      checked++;
    end
  end

  task automatic wait_all(int limit);
    int waited;
    waited = 0;
    while (checked < crossings && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (checked < crossings) begin
      $display("ERROR time-out: %0d of %0d crossings done", checked, crossings);
      errors++;
    end
  endtask

  task automatic random_config();
    for (int k = 0; k < 6; k++) begin
      pair_config[k].slope_k = 12'($urandom_range(0, 200) - 100);
      pair_config[k].slope_offset = 24'(24 * 1024 + $urandom_range(0, 4000) - 2000);
      pair_config[k].icpt_k = 12'($urandom_range(0, 400) - 200);
      pair_config[k].icpt_offset = 24'($urandom_range(0, 100000) - 50000);
      pair_config[k].ywin_lo = 10'(-300);
      pair_config[k].ywin_hi = 10'd300;
    end
  endtask

  int start_cycle;
  int ahead_accepted;

  // where the cycles go in the sustained run
  bit measure = 0;
  int beat_cycles;
  int stall_cycles;
  int held_cycles;
  int reading_cycles;
  int chain_cycles;
  int reads;
  int snoops;
  int not_ready_cycles;
  int loaded;
  int positions;
  int half_positions;
  int released;
  int issued;
  int finished;
  int crossing_first_write[int];
  int crossing_end_write[int];
  int crossing_first_beat[int];
  longint sum_first_to_end;
  longint sum_end_to_beat;
  longint sum_beat_to_release;
  longint sum_hold;
  int max_hold;
  int timed;

  always @(posedge clk) begin
    if (measure) begin
      if (dut.u_scheduler.beat_fire) beat_cycles++;
      else if (dut.u_scheduler.issue_valid) stall_cycles++;
      else if (|dut.read_enable) reading_cycles++;
      else chain_cycles++;
      if (dut.g_plane[0].u_builder.beyond_window && dut.g_plane[0].u_builder.store_pending ||
          dut.g_plane[1].u_builder.beyond_window && dut.g_plane[1].u_builder.store_pending ||
          dut.g_plane[2].u_builder.beyond_window && dut.g_plane[2].u_builder.store_pending ||
          dut.g_plane[3].u_builder.beyond_window && dut.g_plane[3].u_builder.store_pending) held_cycles++;
      reads += $countones(loader_read);
      snoops += $countones(loader_snoop);
      if (dut.u_scheduler.load_next || dut.u_scheduler.load_direct) begin
        int length;
        length = dut.u_scheduler.load_next ? int'(dut.u_scheduler.next_length) : int'(dut.u_scheduler.chosen_length);
        loaded++;
        positions += length;
        half_positions += 4 * ((length + 3) / 4);
      end
      for (int p = 0; p < 4; p++) begin
        if (hit_valid[p] && !hit_ready[p]) not_ready_cycles++;
      end
    end
  end

  // builder cycles by cause, per plane
  int builder_take[4];
  int builder_held[4];
  int builder_port[4];
  int builder_flush[4];
  int builder_close[4];
  int builder_starved[4];
  for (genvar p = 0; p < 4; p++) begin : g_builder_measure
    always @(posedge clk) begin
      if (measure) begin
        if (!dut.g_plane[p].u_builder.head_valid) builder_starved[p]++;
        else if (dut.g_plane[p].u_builder.head_consume) builder_take[p]++;
        else if (!dut.g_plane[p].u_builder.close_ready && dut.g_plane[p].u_builder.beyond_window) builder_held[p]++;
        else if (!dut.g_plane[p].u_builder.close_ready && dut.g_plane[p].u_builder.port_busy) builder_port[p]++;
        else if (dut.g_plane[p].u_builder.flush_pending || dut.g_plane[p].u_builder.head_trailer) builder_flush[p]++;
        else builder_close[p]++;
      end
    end
  end

  // per crossing: first list write, last end write, first beat and release
  int write_count[4] = '{0, 0, 0, 0};
  int write_started[4] = '{0, 0, 0, 0};
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (dut.write_valid[p]) begin
        int n;
        n = write_count[p];
        if (!write_started[p] && (!crossing_first_write.exists(n) || crossing_first_write[n] > cycle)) crossing_first_write[n] = cycle;
        write_started[p] = 1;
        if (dut.write_end[p]) begin
          if (!crossing_end_write.exists(n) || crossing_end_write[n] < cycle) crossing_end_write[n] = cycle;
          write_count[p]++;
          write_started[p] = 0;
        end
      end
    end
    if (dut.u_scheduler.beat_fire && dut.u_scheduler.beat == 0) begin
      crossing_first_beat[issued] = cycle;
      issued++;
    end
    if (dut.u_scheduler.release_head) begin
      if (measure) begin
        sum_hold += cycle - crossing_first_write[released];
        if (cycle - crossing_first_write[released] > max_hold) max_hold = cycle - crossing_first_write[released];
      end
      released++;
    end
    if (dut.u_scheduler.beat_fire && dut.u_scheduler.beat_final) begin
      if (measure) begin
        sum_first_to_end += crossing_end_write[finished] - crossing_first_write[finished];
        sum_end_to_beat += crossing_first_beat[finished] - crossing_end_write[finished];
        sum_beat_to_release += cycle - crossing_first_beat[finished];
        timed++;
      end
      finished++;
    end
  end

  task automatic clear_measure();
    beat_cycles = 0;
    stall_cycles = 0;
    held_cycles = 0;
    reading_cycles = 0;
    chain_cycles = 0;
    reads = 0;
    snoops = 0;
    not_ready_cycles = 0;
    loaded = 0;
    positions = 0;
    half_positions = 0;
    sum_first_to_end = 0;
    sum_end_to_beat = 0;
    sum_beat_to_release = 0;
    sum_hold = 0;
    max_hold = 0;
    timed = 0;
    builder_take = '{0, 0, 0, 0};
    builder_held = '{0, 0, 0, 0};
    builder_port = '{0, 0, 0, 0};
    builder_flush = '{0, 0, 0, 0};
    builder_close = '{0, 0, 0, 0};
    builder_starved = '{0, 0, 0, 0};
  endtask

  task automatic sustained_run(string name, int heavy, bit paced, bit band = 0);
    int base;
    int votes_before;
    clear_measure();
    heavy_percent = heavy;
    measure = 1;
    start_cycle = cycle;
    base = crossings;
    votes_before = received_votes;
    pace_base = base;
    pace_start = paced ? cycle : -1;
    for (int n = 0; n < 1000; n++) begin
      if (band) add_band_crossing();
      else add_crossing(1.87, 0);
    end
    wait_all(100000);
    pace_start = -1;
    measure = 0;
    $display("sustained run, %s:", name);
    report_measure(crossings - base, last_item_cycle - start_cycle, received_votes - votes_before);
  endtask

  task automatic report_measure(int count, int cycles, int votes);
    $display("  scheduler: beats %0d, credit stalls %0d, idle %0d (read-back %0d, crossing not complete %0d)",
             beat_cycles, stall_cycles, reading_cycles + chain_cycles, reading_cycles, chain_cycles);
    $display("  lane positions per crossing %.2f, %.2f beats in lanes, %.2f beats in half beats",
             real'(positions) / loaded, real'(positions) / loaded / 8.0, real'(half_positions) / loaded / 8.0);
    $display("  builders: a list write held for a staging slot in %0d cycles", held_cycles);
    for (int p = 0; p < 4; p++) begin
      $display("  builder %0d: word taken %0d, held for a slot %0d, port busy %0d, crossing end %0d, several closes %0d, no word %0d",
               p, builder_take[p], builder_held[p], builder_port[p], builder_flush[p], builder_close[p], builder_starved[p]);
    end
    $display("  loader: %0d clusters snooped, %0d read back; hit ready low %0d plane cycles", snoops, reads, not_ready_cycles);
    $display("  crossing: first write to end %.2f, end to first beat %.2f, first to final beat %.2f; staging slot held %.2f (max %0d) cycles",
             real'(sum_first_to_end) / timed, real'(sum_end_to_beat) / timed, real'(sum_beat_to_release) / timed,
             real'(sum_hold) / timed, max_hold);
    $display("  %0d crossings in %0d cycles, %.2f cycles per crossing, %.2f votes per cycle", count, cycles,
             real'(cycles) / count, real'(votes) / cycles);
  endtask

  initial begin
    hold_hits = 0;
    threshold = '0;
    lane_credit = '0;
    foreach (queued[l]) begin
      queued[l] = 0;
      outstanding[l] = 0;
      lane_crossing[l] = 0;
    end
    random_config();
    repeat (3) @(posedge clk);
    rst_n = 1;

    // random traffic with gaps and slow credits, tags past 512
    gap_percent = 30;
    drain_percent = 40;
    for (int n = 0; n < 700; n++) add_crossing((n % 7 == 0) ? 0.0 : 1.87, n % 5 == 0);
    wait_all(200000);
    $display("random: %0d crossings, %0d votes of %0d expected", checked, received_votes, expected_votes);

    // one plane runs ahead until its list is full
    foreach (plane_enable[p]) plane_enable[p] = (p == 0);
    gap_percent = 0;
    drain_percent = 100;
    begin
      int base;
      base = crossings;
      for (int n = 0; n < 40; n++) add_crossing(1.87, 0);
      repeat (2000) @(posedge clk);
      ahead_accepted = sent_crossings[0] - base;
      if (ahead_accepted != 32 || hit_ready[0]) begin
        $display("ERROR plane 0 took %0d crossings ahead (ready %0d), expected 32 and ready low", ahead_accepted, hit_ready[0]);
        errors++;
      end
      foreach (plane_enable[p]) plane_enable[p] = 1;
      wait_all(20000);
      $display("run ahead: plane 0 stopped %0d crossings ahead", ahead_accepted);
    end

    // sustained rate with open credits, input paced at one crossing every 3.5 cycles, then as fast as it goes
    sustained_run("reference workload", 0, 1);
    sustained_run("with 2% of planes at 8 to 10 clusters", 2, 1);
    sustained_run("reference workload, input not paced", 0, 0);
    sustained_run("top-level workload, input not paced", 0, 0, 1);

    repeat (20) @(posedge clk);
    if (received_votes != expected_votes) begin
      $display("ERROR %0d votes received, %0d expected", received_votes, expected_votes);
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      if (counted_snoops[p] + counted_reads[p] != kept_clusters[p]) begin
        $display("ERROR plane %0d: %0d snooped and %0d read back, %0d clusters kept", p, counted_snoops[p], counted_reads[p], kept_clusters[p]);
        errors++;
      end
    end
    $display("loader counters: %0d snooped, %0d read back, %0d kept", counted_snoops.sum(), counted_reads.sum(), kept_clusters.sum());
    for (int l = 0; l < 8; l++) begin
      if (lane_crossing[l] != crossings) begin
        $display("ERROR lane %0d passed %0d crossings of %0d", l, lane_crossing[l], crossings);
        errors++;
      end
    end
    $display("front: %0d crossings, %0d votes, %0d errors", crossings, received_votes, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
