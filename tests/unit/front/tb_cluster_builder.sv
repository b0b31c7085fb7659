// Cluster builder against the specification's streaming rule
module tb_cluster_builder;
  import tsb_pkg::*;

  `include "front_model.svh"

  logic clk = 0;
  logic rst_n = 0;
  logic clock_gate_test = 0;
  always #5 clk = !clk;

  logic       hit_valid;
  hit_word_t  hit_data;
  logic       hit_ready;
  logic       hold_hits;
  logic [7:0] threshold;
  logic [5:0] oldest_crossing;
  logic       scheduler_busy;
  logic       port_busy;
  logic       write_valid;
  logic       write_store;
  logic       write_end;
  logic [5:0] write_crossing;
  logic [5:0] write_offset;
  logic [2:0] write_index;
  cluster_t   write_cluster;
  logic       cluster_drop;
  logic       hit_drop;

  tsb_cluster_builder dut (.*);

  // stimulus: one queue of words and one expected result per crossing
  typedef struct {
    hit_word_t words[$];
    model_cluster_t clusters[$];
    int hit_drops;
    int cluster_drops;
  } crossing_t;

  crossing_t   crossings[$];
  cluster_model model = new();
  int          errors = 0;
  int          expected_hit_drops = 0;
  int          expected_cluster_drops = 0;
  int          seen_hit_drops = 0;
  int          seen_cluster_drops = 0;
  int          busy_percent = 30;

  function automatic hit_word_t pixel_word(int column, int row, int charge, bit last);
    hit_word_t word;
    word.last = last;
    word.empty = 0;
    word.charge = 4'(charge);
    word.column = 9'(column);
    word.row = 8'(row);
    word.spare = 1'($urandom);
    return word;
  endfunction

  function automatic hit_word_t empty_word(bit last);
    hit_word_t word;
    word = hit_word_t'($urandom);
    word.last = last;
    word.empty = 1;
    return word;
  endfunction

  // sorted pixels into words and the model's answer
  task automatic add_crossing(model_pixel_t pixels[$], bit trailer);
    crossing_t crossing;
    pixels.sort() with (item.column * 256 + item.row);
    foreach (pixels[n]) begin
      if ($urandom_range(0, 15) == 0) crossing.words.push_back(empty_word(0));
      crossing.words.push_back(pixel_word(pixels[n].column, pixels[n].row, pixels[n].charge, !trailer && n == pixels.size() - 1));
    end
    if (trailer || pixels.size() == 0) crossing.words.push_back(empty_word(1));
    model.run(pixels, int'(threshold));
    crossing.clusters = model.kept;
    crossing.hit_drops = model.hit_drops;
    crossing.cluster_drops = model.cluster_drops;
    expected_hit_drops += model.hit_drops;
    expected_cluster_drops += model.cluster_drops;
    crossings.push_back(crossing);
  endtask

  function automatic model_pixel_t make_pixel(int column, int row, int charge);
    model_pixel_t pixel;
    pixel.column = column;
    pixel.row = row;
    pixel.charge = charge;
    pixel.last = 0;
    return pixel;
  endfunction

  // random blobs, unique pixels
  task automatic add_random_crossing(int blobs, int column_span);
    model_pixel_t pixels[$];
    bit taken[int];
    int base;
    base = $urandom_range(0, 319 - column_span);
    repeat (blobs) begin
      int c0;
      int r0;
      int count;
      c0 = base + $urandom_range(0, column_span);
      r0 = $urandom_range(0, 191);
      if ($urandom_range(0, 7) == 0) r0 = $urandom_range(0, 1) * 191;
      count = $urandom_range(1, 6);
      repeat (count) begin
        int c;
        int r;
        c = c0 + $urandom_range(0, 2) - 1;
        r = r0 + $urandom_range(0, 3) - 1;
        if (c >= 0 && c <= 319 && r >= 0 && r <= 191 && !taken.exists(c * 256 + r)) begin
          taken[c * 256 + r] = 1;
          pixels.push_back(make_pixel(c, r, $urandom_range(0, 15)));
        end
      end
    end
    add_crossing(pixels, $urandom_range(0, 3) == 0);
  endtask

  task automatic add_directed_crossings();
    model_pixel_t pixels[$];
    // nine groups from two columns
    for (int r = 0; r <= 16; r += 2) pixels.push_back(make_pixel(10, r, 9));
    for (int r = 1; r <= 15; r += 2) pixels.push_back(make_pixel(11, r, 9));
    add_crossing(pixels, 0);
    // a pixel touching two open groups joins the lower entry
    pixels = {};
    pixels.push_back(make_pixel(5, 0, 9));
    pixels.push_back(make_pixel(5, 2, 9));
    pixels.push_back(make_pixel(6, 1, 9));
    add_crossing(pixels, 0);
    // nine clusters, the ninth dropped
    pixels = {};
    for (int n = 0; n < 9; n++) pixels.push_back(make_pixel(3 * n, 50, 12));
    add_crossing(pixels, 0);
    // eleven pixels in one column: the table is full for the last
    pixels = {};
    for (int r = 0; r <= 20; r += 2) pixels.push_back(make_pixel(100, r, 15));
    add_crossing(pixels, 1);
    // charge threshold before the eight-cluster limit
    pixels = {};
    for (int r = 0; r <= 18; r += 2) pixels.push_back(make_pixel(200, r, (r < 4) ? 1 : 15));
    add_crossing(pixels, 0);
    // empty crossings
    pixels = {};
    add_crossing(pixels, 1);
    add_crossing(pixels, 1);
    // a U shape stays two clusters
    pixels = {};
    for (int c = 30; c <= 34; c++) pixels.push_back(make_pixel(c, 10, 5));
    for (int c = 30; c <= 34; c++) pixels.push_back(make_pixel(c, 14, 5));
    pixels.push_back(make_pixel(34, 11, 5));
    pixels.push_back(make_pixel(34, 12, 5));
    pixels.push_back(make_pixel(34, 13, 5));
    add_crossing(pixels, 0);
    // charge and size saturation, edges of the sensor
    pixels = {};
    for (int c = 317; c <= 319; c++) begin
      for (int r = 185; r <= 191; r++) pixels.push_back(make_pixel(c, r, 15));
    end
    pixels.push_back(make_pixel(0, 0, 15));
    add_crossing(pixels, 0);
  endtask

  // driver
  int sent_crossings = 0;
  int accepted_lasts = 0;
  initial begin
    hit_valid = 0;
    hit_data = '0;
    wait (rst_n);
    foreach (crossings[n]) begin
      foreach (crossings[n].words[w]) begin
        @(negedge clk);
        while ($urandom_range(0, 3) == 0) @(negedge clk);
        hit_valid = 1;
        hit_data = crossings[n].words[w];
        @(posedge clk);
        while (!hit_ready) @(posedge clk);
        @(negedge clk);
        hit_valid = 0;
        hit_data = hit_word_t'($urandom);
      end
    end
  end

  always @(posedge clk) begin
    if (hit_valid && hit_ready && hit_data.last) accepted_lasts++;
  end

  // list side: random port use, slots released a few crossings after they end
  int ended = 0;
  int released = 0;
  always @(negedge clk) begin
    port_busy = $urandom_range(0, 99) < busy_percent;
    scheduler_busy = $urandom_range(0, 1);
    hold_hits = $urandom_range(0, 19) == 0;
    if (released < ended && $urandom_range(0, 3) == 0) released++;
    oldest_crossing = 6'(released);
  end

  always @(posedge clk) begin
    if (hit_ready && (hold_hits || accepted_lasts - released >= 32)) begin
      $display("ERROR ready high while held or with a full list");
      errors++;
    end
  end

  // write bus check; the bus is registered, so a write obeys the port and window of the cycle before
  int current_index = 0;
  logic decided_busy = 1'b0;
  logic decided_scheduler = 1'b0;
  logic [5:0] decided_oldest = '0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (hit_drop) seen_hit_drops++;
      if (cluster_drop) seen_cluster_drops++;
    end
    if (rst_n && write_valid) begin
      if (decided_busy || (decided_scheduler && 6'(write_crossing - decided_oldest) >= 6'd8)) begin
        $display("ERROR write while the port is busy or beyond the staging window");
        errors++;
      end
      if (write_offset != 6'(write_crossing - decided_oldest)) begin
        $display("ERROR write offset %0d for crossing %0d with the head at %0d", write_offset, write_crossing, decided_oldest);
        errors++;
      end
      if (write_crossing != 6'(ended)) begin
        $display("ERROR crossing %0d on the bus, expected %0d", write_crossing, ended);
        errors++;
      end
      if (write_store) begin
        model_cluster_t want;
        if (current_index >= crossings[ended].clusters.size()) begin
          $display("ERROR crossing %0d: extra cluster x %0d y %0d", ended, write_cluster.x, write_cluster.y);
          errors++;
        end else begin
          want = crossings[ended].clusters[current_index];
          if (write_index != 3'(current_index) || write_cluster.x != 10'(want.x) || write_cluster.y != 9'(want.y) ||
              write_cluster.size != 4'(want.size) || write_cluster.charge != 8'(want.charge)) begin
            $display("ERROR crossing %0d cluster %0d: got %0d (%0d %0d %0d %0d) want (%0d %0d %0d %0d)", ended, current_index,
                     write_index, write_cluster.x, write_cluster.y, write_cluster.size, write_cluster.charge,
                     want.x, want.y, want.size, want.charge);
            errors++;
          end
        end
        current_index++;
      end
      if (write_end) begin
        if (current_index != crossings[ended].clusters.size()) begin
          $display("ERROR crossing %0d ended with %0d clusters, expected %0d", ended, current_index, crossings[ended].clusters.size());
          errors++;
        end
        current_index = 0;
        ended++;
      end
    end
    decided_busy = port_busy;
    decided_scheduler = scheduler_busy;
    decided_oldest = oldest_crossing;
  end

  initial begin
    threshold = 8'd4;
    add_directed_crossings();
    for (int n = 0; n < 3000; n++) begin
      add_random_crossing($urandom_range(0, 6), (n % 3 == 0) ? 12 : 300);
    end
    repeat (3) @(posedge clk);
    rst_n = 1;
    fork
      begin
        wait (ended == crossings.size());
      end
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR time-out with %0d of %0d crossings ended", ended, crossings.size());
        errors++;
      end
    join_any
    repeat (5) @(posedge clk);
    if (seen_hit_drops != expected_hit_drops || seen_cluster_drops != expected_cluster_drops) begin
      $display("ERROR drops: hits %0d (expected %0d), clusters %0d (expected %0d)", seen_hit_drops, expected_hit_drops,
               seen_cluster_drops, expected_cluster_drops);
      errors++;
    end
    $display("builder: %0d crossings, %0d hit drops, %0d cluster drops, %0d errors", ended, seen_hit_drops, seen_cluster_drops, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
