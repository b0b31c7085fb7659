// Dropped clusters under back pressure

localparam int WINDOW_CROSSINGS = 8;
localparam int DROP_WAIT_LIMIT = 10;
localparam int DROP_THRESHOLD = 12;

// planes seen at their ports, and a lower bound on the scheduler's oldest crossing from the stubs
int plane_crossing [4] = '{0, 0, 0, 0};
int started_bound = 0;
int drop_plane = 0;
int drop_watched = -1;
int drop_wait = 0;
int drop_longest = 0;
int drop_watched_words = 0;

always @(posedge clk_core) begin
  if (!rst_core_n) begin
    plane_crossing = '{0, 0, 0, 0};
    started_bound = 0;
    drop_wait = 0;
  end else begin
    if (stub_valid && stub_ready && int'(stub_data[31:19]) + 1 > started_bound) started_bound = int'(stub_data[31:19]) + 1;

    if (drop_watched >= 0 && plane_crossing[drop_plane] == drop_watched && drop_watched <= started_bound + WINDOW_CROSSINGS &&
        hit_valid[drop_plane] && !hit_ready[drop_plane]) begin
      drop_wait++;
      if (drop_wait > drop_longest) drop_longest = drop_wait;
    end else begin
      drop_wait = 0;
    end

    for (int plane = 0; plane < 4; plane++) begin
      if (hit_valid[plane] && hit_ready[plane]) begin
        if (plane == drop_plane && plane_crossing[plane] == drop_watched) drop_watched_words++;
        if (hit_data[plane][23]) plane_crossing[plane]++;
      end
    end
  end
end

// Crossing that keeps the scheduler busy. Pairs 0 to 2 get three slope bins per eight columns and no
// intercept term, so with plane 0 in one column their 192 votes go to eight bins of one bank, which takes
// one a cycle. The lanes fill and the scheduler stays on the crossing long after its first stub.
localparam int BUSY_COLUMN = 160;
localparam int BUSY_SLOPE_BIN = 12;
localparam int BUSY_INTERCEPT_BIN = 20;

function automatic crossing_stimulus busy_crossing();
  crossing_stimulus stimulus;
  stimulus = new();
  for (int cluster = 0; cluster < 8; cluster++) begin
    stimulus.add_pixel(0, BUSY_COLUMN, 4 + 24 * cluster, 15);
    for (int plane = 1; plane < 4; plane++) stimulus.add_pixel(plane, BUSY_COLUMN + 8 * cluster, 4 + 24 * cluster, 15);
  end
  stimulus.finish();
  return stimulus;
endfunction

task automatic program_busy_pairs(tsb_config settings, bit busy);
  logic [11:0] base;
  for (int pair = 0; pair < 3; pair++) begin
    base = ADDR_PAIR + 12'(32 * pair);
    if (busy) begin
      write_register(base + OFFSET_SLOPE_K, 32'd192);
      write_register(base + OFFSET_SLOPE_OFFSET, 32'(BUSY_SLOPE_BIN * 1024 + 512));
      write_register(base + OFFSET_ICPT_K, 32'd0);
      write_register(base + OFFSET_ICPT_OFFSET, 32'(-2 * BUSY_COLUMN * 1024 + BUSY_INTERCEPT_BIN * 8192 + 4096) & 32'hFF_FFFF);
      write_register(base + OFFSET_YWINDOW, YWINDOW_RESET);
    end else begin
      for (int offset = 0; offset <= OFFSET_YWINDOW; offset += 4)
        write_register(base + 12'(offset), settings.read_register(base + 12'(offset)));
    end
  end
endtask

// One plane sends sub-threshold pixels as the crossing eight past the busy one
task automatic drop_phase(tsb_config settings, int plane);
  crossing_stimulus stimulus;
  crossing_result result;
  int busy;
  int watched;
  int pixels;
  longint start;

  drop_plane = plane;
  write_register(ADDR_THRESHOLD + 12'(4 * plane), 32'(DROP_THRESHOLD));
  busy = crossings_sent;
  result = send_crossing(busy_crossing());
  if (result.kept[plane].size() != 8 || result.votes < 192) fail("bench: the busy crossing keeps too little");
  foreach (result.bin_votes[key])
    if (key % 8 < 3 && key / 8 % 12 != (BUSY_SLOPE_BIN * 64 + BUSY_INTERCEPT_BIN) % 12) fail($sformatf("bench: a busy pair votes for bin %0d", key / 8));
  $display("busy crossing %0d: %0d votes, %0d fired bins", busy, result.votes, result.fired());
  for (int crossing = 1; crossing < WINDOW_CROSSINGS + 1; crossing++) begin
    stimulus = new();
    stimulus.finish();
    void'(send_crossing(stimulus));
  end

  watched = crossings_sent;
  stimulus = new();
  pixels = 24;
  for (int pixel = 0; pixel < pixels; pixel++) stimulus.add_pixel(plane, 10 + 12 * pixel, 90 + pixel % 3, 1 + pixel % 11);
  stimulus.finish();
  result = send_crossing(stimulus);
  if (result.kept[plane].size() != 0) fail("bench: the watched crossing keeps a cluster");
  for (int crossing = 0; crossing < 3; crossing++) begin
    stimulus = new();
    for (int pixel = 0; pixel < 12; pixel++) stimulus.add_pixel(plane, 20 + 24 * pixel, 30, 3);
    stimulus.finish();
    void'(send_crossing(stimulus));
  end

  // the watched crossing starts once a stub of the busy one is out, so the oldest crossing is past it
  plane_crossing_limit[plane] = watched;
  start = core_cycle;
  while (started_bound <= busy && core_cycle - start < 3000) @(posedge clk_core);
  if (started_bound <= busy) fail($sformatf("bench: no stub of crossing %0d within 3000 cycles", busy));
  drop_watched = watched;
  drop_longest = 0;
  drop_watched_words = 0;
  plane_crossing_limit[plane] = 32'h7FFF_FFFF;
  $display("stub of crossing %0d out at core cycle %0d, plane %0d starts crossing %0d", busy, core_cycle, plane, watched);

  start = core_cycle;
  while (plane_crossing[plane] <= watched && core_cycle - start < 3000) @(posedge clk_core);
  $display("plane %0d took crossing %0d (%0d words) by core cycle %0d, longest wait of a word %0d cycles", plane, watched,
           drop_watched_words, core_cycle, drop_longest);
  if (drop_watched_words != pixels)
    fail($sformatf("bench: plane %0d moved %0d of the %0d words of crossing %0d", plane, drop_watched_words, pixels, watched));
  if (drop_longest > DROP_WAIT_LIMIT)
    fail($sformatf("plane %0d held a word of crossing %0d, whose clusters are all dropped and which is at most %0d past the oldest crossing, for %0d cycles, over the %0d allowed",
                   plane, watched, WINDOW_CROSSINGS, drop_longest, DROP_WAIT_LIMIT));
  drop_watched = -1;
  wait_drained();
  if (board.last_stub_cycle.exists(busy)) $display("last stub of crossing %0d at core cycle %0d", busy, board.last_stub_cycle[busy]);
  write_register(ADDR_THRESHOLD + 12'(4 * plane), settings.threshold_register[plane]);
endtask

// Plane 3 first, whose builder the mutants check drew
task automatic check_dropped_crossing(tsb_config settings);
  logic [31:0] reread_before;
  logic [31:0] reread_after;

  read_register(ADDR_READ_COUNT, reread_before);
  program_busy_pairs(settings, 1);
  for (int plane = 3; plane >= 0; plane--) drop_phase(settings, plane);
  read_register(ADDR_READ_COUNT, reread_after);
  if (reread_after != reread_before) fail($sformatf("bench: READ_COUNT moved from %0d to %0d, so a list was read back", reread_before, reread_after));
  program_busy_pairs(settings, 0);
endtask
