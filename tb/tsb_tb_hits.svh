// Hit drivers: the receiver that feeds the four planes

typedef struct packed {
  int crossing;
  logic [23:0] word;
} hit_item_t;

hit_item_t hit_queue [4][$];
int crossings_done [4];
int plane_crossing_limit [4];
int plane_word_budget [4];
int hit_gap_percent;
bit hit_idle_noise;
random_source gap_random;
int crossings_arrived;
longint arrival_cycle [int];
longint core_release_cycle;
bit hold_expected;
bit ahead_check;
longint hit_words_moved [4];
longint hit_words_refused [4];
int most_ahead;

function automatic void initialise_hits();
  hit_valid = 0;
  for (int plane = 0; plane < 4; plane++) hit_data[plane] = 0;
  hit_gap_percent = 0;
  hit_idle_noise = 0;
  gap_random = new(12345);
  hold_expected = 0;
  ahead_check = 0;
  most_ahead = 0;
  core_release_cycle = 0;
  for (int plane = 0; plane < 4; plane++) begin
    hit_words_moved[plane] = 0;
    hit_words_refused[plane] = 0;
  end
  receiver_flush();
endfunction

// Drops every word offered or held, so that all planes restart at one crossing
function automatic void receiver_flush();
  for (int plane = 0; plane < 4; plane++) begin
    hit_queue[plane].delete();
    crossings_done[plane] = 0;
    plane_crossing_limit[plane] = 32'h7FFF_FFFF;
    plane_word_budget[plane] = -1;
  end
  crossings_arrived = 0;
  arrival_cycle.delete();
endfunction

function automatic bit hits_idle();
  for (int plane = 0; plane < 4; plane++) begin
    if (hit_queue[plane].size() != 0 || hit_valid[plane]) return 0;
  end
  return 1;
endfunction

function automatic int slowest_plane_done();
  int slowest;
  slowest = crossings_done[0];
  for (int plane = 1; plane < 4; plane++) if (crossings_done[plane] < slowest) slowest = crossings_done[plane];
  return slowest;
endfunction

function automatic int fastest_plane_done();
  int fastest;
  fastest = crossings_done[0];
  for (int plane = 1; plane < 4; plane++) if (crossings_done[plane] > fastest) fastest = crossings_done[plane];
  return fastest;
endfunction

// Called at every rising edge of clk_core, before the design's outputs change
function automatic void drive_hits();
  bit moved;
  bit offer;
  int slowest;

  for (int plane = 0; plane < 4; plane++) begin
    moved = hit_valid[plane] && hit_ready[plane] && rst_core_n;
    if (moved) hit_words_moved[plane]++;
    if (hit_valid[plane] && !hit_ready[plane] && rst_core_n) hit_words_refused[plane]++;
    if (moved && hit_data[plane][23]) crossings_done[plane]++;
    if (!rst_core_n) begin
      hit_valid[plane] <= 1'b0;
      if (hit_idle_noise) hit_data[plane] <= 24'(gap_random.next());
    end else if (moved || !hit_valid[plane]) begin
      offer = hit_queue[plane].size() > 0 && plane_word_budget[plane] != 0;
      if (offer) offer = hit_queue[plane][0].crossing < plane_crossing_limit[plane];
      if (offer && hit_gap_percent > 0) offer = gap_random.range(0, 99) >= hit_gap_percent;
      if (offer) begin
        hit_valid[plane] <= 1'b1;
        hit_data[plane] <= hit_queue[plane][0].word;
        void'(hit_queue[plane].pop_front());
        if (plane_word_budget[plane] > 0) plane_word_budget[plane]--;
      end else begin
        hit_valid[plane] <= 1'b0;
        if (hit_idle_noise) hit_data[plane] <= 24'(gap_random.next());
      end
    end
  end

  // crossings complete on every plane
  slowest = slowest_plane_done();
  while (crossings_arrived < slowest) begin
    arrival_cycle[crossings_arrived] = core_cycle;
    crossings_arrived++;
  end

  // port rules
  if (checks_on) begin
    if (!rst_core_n && hit_ready != 0) fail($sformatf("hit ready %b during core reset", hit_ready));
    if (rst_core_n && hit_ready != 0 && core_cycle - core_release_cycle < CLEAR_CYCLES)
      fail($sformatf("hit ready %b only %0d cycles after the core reset, before the bank memories can be cleared",
                     hit_ready, core_cycle - core_release_cycle));
    if (hold_expected && hit_ready != 0) fail($sformatf("hit ready %b while HOLD_HITS is set", hit_ready));
  end
  if (ahead_check) begin
    if (fastest_plane_done() - slowest > most_ahead) most_ahead = fastest_plane_done() - slowest;
    if (fastest_plane_done() - slowest > AHEAD_LIMIT)
      fail($sformatf("a plane finished %0d crossings ahead of the slowest plane", fastest_plane_done() - slowest));
  end
endfunction

always @(posedge rst_core_n) core_release_cycle = core_cycle;
