// Hit traffic for the Oviedo-TSB testbench: tracks, noise and directed cluster patterns
package tsb_traffic_pkg;
  import tsb_model_pkg::*;

  localparam int COLUMNS = 320;
  localparam int ROWS = 192;

  // Columns of the workload band, chosen so that almost every doublet lands in the bin range
  localparam int BAND_LO = 96;
  localparam int BAND_HI = 223;

  typedef struct packed {
    logic [8:0] column;
    logic [7:0] row;
    logic [3:0] charge;
  } pixel_t;

  // xorshift64* generator, so that a run repeats from its seed alone
  class random_source;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    function bit chance(real probability);
      return uniform() < probability;
    endfunction

    function int poisson(real mean);
      real limit;
      real product;
      int count;
      limit = $exp(-mean);
      product = uniform();
      count = 0;
      while (product > limit) begin
        count++;
        product *= uniform();
      end
      return count;
    endfunction
  endclass

  // Pixels of one crossing on the four planes, and the hit words that carry them
  class crossing_stimulus;
    pixel_t pixels[PLANES][$];
    logic [23:0] words[PLANES][$];
    bit raw[PLANES];
    bit undefined;

    function new();
      for (int plane = 0; plane < PLANES; plane++) raw[plane] = 0;
      undefined = 0;
    endfunction

    function void add_pixel(int plane, int column, int row, int charge);
      pixel_t pixel;
      if (column < 0 || column >= COLUMNS || row < 0 || row >= ROWS) return;
      pixel.column = 9'(column);
      pixel.row = 8'(row);
      pixel.charge = 4'(charge);
      pixels[plane].push_back(pixel);
    endfunction

    // A cluster whose centroid is exactly (x, y) in half pixels: one, two or four pixels
    function void add_cluster(int plane, int x, int y, int charge);
      for (int column = x / 2; column <= (x + 1) / 2; column++) begin
        for (int row = y / 2; row <= (y + 1) / 2; row++) add_pixel(plane, column, row, charge);
      end
    endfunction

    // sort by column then row, drop repeated pixels, mark the last word
    function void finish();
      pixel_t sorted[$];
      for (int plane = 0; plane < PLANES; plane++) begin
        if (raw[plane]) continue;
        words[plane].delete();
        sorted = pixels[plane];
        sorted.sort();
        foreach (sorted[index]) begin
          if (index > 0 && sorted[index].column == sorted[index - 1].column && sorted[index].row == sorted[index - 1].row)
            continue;
          words[plane].push_back(pixel_word(int'(sorted[index].column), int'(sorted[index].row),
                                            int'(sorted[index].charge), 0));
        end
        if (words[plane].size() == 0) words[plane].push_back(trailer_word());
        else words[plane][words[plane].size() - 1][23] = 1'b1;
      end
    endfunction

    function int word_count();
      return words[0].size() + words[1].size() + words[2].size() + words[3].size();
    endfunction
  endclass

  // Generators, as class methods so that a simulator compiles each once
  class tsb_traffic;

    // Constants of the workload: straight tracks over planes at z = 0, 1, 2 and 3, slope in half pixels per
    // plane spacing, intercept at z = 1.5. The slope bin is 8 half pixels wide (SLOPE_K = 128 / dz, rounded for
    // dz = 3) and centred on multiples of 8, the intercept bin is 8 half pixels wide from x = 64.
    static function automatic void workload_constants(tsb_config settings, int ywindow, int threshold);
        int lower;
      int upper;
      int dz;
      for (int plane = 0; plane < PLANES; plane++) settings.threshold_register[plane] = 32'(threshold);
      for (int pair = 0; pair < PAIRS; pair++) begin
        lower = pair_lower(pair);
        upper = pair_upper(pair);
        dz = upper - lower;
        settings.set_pair(pair, dz == 3 ? 43 : 128 / dz, 24 * 1024 + 512, (3 * 1024 - 2048 * lower) / (2 * dz),
                          -64 * 1024, -ywindow, ywindow);
      end
    endfunction

    // Constants of the directed cases: slope bin of 4 half pixels, intercept bins from x = -128, exact y match
    static function automatic void directed_constants(tsb_config settings, int ywindow);
        int lower;
      int upper;
      int dz;
      for (int plane = 0; plane < PLANES; plane++) settings.threshold_register[plane] = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        lower = pair_lower(pair);
        upper = pair_upper(pair);
        dz = upper - lower;
        settings.set_pair(pair, dz == 3 ? 85 : 256 / dz, 24 * 1024 + 512, (3 * 1024 - 2048 * lower) / (2 * dz),
                          16 * 8192, -ywindow, ywindow);
      end
    endfunction

    // Straight track, one single-pixel cluster per plane
    static function automatic void add_track(crossing_stimulus stimulus, int column0, int column_step, int row0, int row_step,
                                      int charge, bit [3:0] planes = 4'b1111);
        for (int plane = 0; plane < PLANES; plane++) begin
        if (planes[plane]) stimulus.add_pixel(plane, column0 + plane * column_step, row0 + plane * row_step, charge);
      end
    endfunction

    // First column and step of a workload track that lands in (sbin, ibin); returns 0 when it leaves the sensor
    static function automatic bit track_for_bin(int sbin, int ibin, output int column0, output int column_step);
        int slope_units;
      slope_units = sbin - 24;
      column_step = 4 * slope_units;
      // x at z = 1.5 is 2 * column0 + 3 * column_step, inside [64 + 8 * ibin, 71 + 8 * ibin]
      column0 = 33 + 4 * ibin - 6 * slope_units;
      if (slope_units < -4 || slope_units > 4) return 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (column0 + plane * column_step < 0 || column0 + plane * column_step >= COLUMNS) return 0;
      end
      return 1;
    endfunction

    static function automatic bit bin_reachable(int bin);
      int column0;
      int column_step;
      return track_for_bin(bin / 64, bin % 64, column0, column_step);
    endfunction

    static function automatic string list_text(ref int values[$]);
      string text;
      text = "";
      foreach (values[index]) text = {text, $sformatf(" %0d", values[index])};
      return text;
    endfunction

    // A random workload bin in one bank, or any bank when bank < 0, avoiding the listed bins
    static function automatic int pick_track_bin(random_source random, int bank, ref int avoid[$]);
        int sbin;
      int ibin;
      int column0;
      int column_step;
      int bin;
      bit clash;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        sbin = random.range(20, 28);
        ibin = random.range(0, 63);
        bin = sbin * 64 + ibin;
        if (bank >= 0 && bin % 12 != bank) continue;
        if (!track_for_bin(sbin, ibin, column0, column_step)) continue;
        clash = 0;
        foreach (avoid[index]) if (avoid[index] == bin) clash = 1;
        if (!clash) return bin;
      end
      return -1;
    endfunction

    static function automatic void add_bin_track(crossing_stimulus stimulus, int bin, int row0, int charge,
                                          bit [3:0] planes = 4'b1111);

        int column0;
      int column_step;
      void'(track_for_bin(bin / 64, bin % 64, column0, column_step));
      add_track(stimulus, column0, column_step, row0, 0, charge, planes);
    endfunction

    // Noise cluster of one to four pixels
    static function automatic void add_noise(random_source random, crossing_stimulus stimulus, int plane, int column_lo,
                                      int column_hi, int charge_lo);
        int column;
      int row;
      int shape;
      column = random.range(column_lo, column_hi);
      row = random.range(0, ROWS - 1);
      shape = random.range(0, 19);
      stimulus.add_pixel(plane, column, row, random.range(charge_lo, 15));
      if (shape >= 14) stimulus.add_pixel(plane, column, row + 1, random.range(charge_lo, 15));
      if (shape >= 17) stimulus.add_pixel(plane, column + 1, row, random.range(charge_lo, 15));
      if (shape >= 19) stimulus.add_pixel(plane, column + 1, row + 1, random.range(charge_lo, 15));
    endfunction

    // Reference workload: Poisson tracks and Poisson noise, 1.87 clusters per plane on average
    static function automatic crossing_stimulus workload_crossing(random_source random, real track_mean, real noise_mean,
                                                           int charge_lo);
        crossing_stimulus stimulus;
      int tracks;
      int column_step;
      int column0;
      int row0;
      int row_step;
      stimulus = new();
      tracks = random.poisson(track_mean);
      for (int track = 0; track < tracks; track++) begin
        column_step = 4 * random.range(-3, 3);
        column0 = random.range(BAND_LO + (column_step < 0 ? -3 * column_step : 0),
                               BAND_HI - (column_step > 0 ? 3 * column_step : 0));
        row_step = random.range(-1, 1);
        row0 = random.range(3, ROWS - 4);
        add_track(stimulus, column0, column_step, row0, row_step, random.range(charge_lo > 4 ? charge_lo : 4, 15));
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        repeat (random.poisson(noise_mean)) add_noise(random, stimulus, plane, BAND_LO, BAND_HI, charge_lo);
      end
      stimulus.finish();
      return stimulus;
    endfunction

    // One track and one noise cluster per plane: 24 doublets, near the 21 of the reference workload
    static function automatic crossing_stimulus latency_crossing(random_source random);
        crossing_stimulus stimulus;
      int column_step;
      int column0;
      stimulus = new();
      column_step = 4 * random.range(-3, 3);
      column0 = random.range(BAND_LO + (column_step < 0 ? -3 * column_step : 0),
                             BAND_HI - (column_step > 0 ? 3 * column_step : 0));
      add_track(stimulus, column0, column_step, random.range(3, ROWS - 4), random.range(-1, 1), random.range(4, 15));
      for (int plane = 0; plane < PLANES; plane++) add_noise(random, stimulus, plane, BAND_LO, BAND_HI, 2);
      stimulus.finish();
      return stimulus;
    endfunction

    // Tracks into chosen bins, rows far apart so that a narrow y window keeps their doublets apart
    static function automatic crossing_stimulus bank_crossing(random_source random, int tracks, int bank, ref int avoid[$],
                                                       input real noise_mean);
        crossing_stimulus stimulus;
      int bin;
      int row_spacing;
      stimulus = new();
      row_spacing = (ROWS - 8) / (tracks > 0 ? tracks : 1);
      for (int track = 0; track < tracks; track++) begin
        bin = pick_track_bin(random, bank, avoid);
        if (bin >= 0) add_bin_track(stimulus, bin, 4 + track * row_spacing, random.range(4, 15));
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        repeat (random.poisson(noise_mean)) add_noise(random, stimulus, plane, 0, COLUMNS - 2, 1);
      end
      stimulus.finish();
      return stimulus;
    endfunction

    // Bins whose first votes come as one group of one to four pair 0 votes (a cluster on plane 0 and up to four
    // in one column of plane 1), so that a queue entry holds the group's count before plane 2 fires the bin
    static function automatic crossing_stimulus split_crossing(random_source random, ref int avoid[$]);
      crossing_stimulus stimulus;
      int taken[$];
      int bin;
      int column0;
      int column_step;
      int row;
      int uppers;
      int upper_total;
      stimulus = new();
      taken = avoid;
      upper_total = 0;
      for (int structure = 0; structure < 4; structure++) begin
        bin = pick_track_bin(random, -1, taken);
        if (bin < 0) continue;
        taken.push_back(bin);
        void'(track_for_bin(bin / 64, bin % 64, column0, column_step));
        row = 10 + 45 * structure;
        // two votes most often, since one bit of the count in three is off and still an allowed count
        uppers = random.range(0, 3);
        uppers = uppers == 0 ? 1 : (uppers == 3 ? 4 : 2);
        if (upper_total + uppers > CLUSTER_LIMIT) uppers = CLUSTER_LIMIT - upper_total;
        upper_total += uppers;
        stimulus.add_pixel(0, column0, row, random.range(4, 15));
        for (int upper = 0; upper < uppers; upper++) stimulus.add_pixel(1, column0 + column_step, row + 2 * upper, random.range(4, 15));
        stimulus.add_pixel(2, column0 + 2 * column_step, row, random.range(4, 15));
        if (random.chance(0.5)) stimulus.add_pixel(3, column0 + 3 * column_step, row, random.range(4, 15));
      end
      stimulus.finish();
      return stimulus;
    endfunction

    // One track whose planes sit in two rows, so that only two disjoint pairs vote for its bin (0011 and 1100,
    // 0101 and 1010, or 0110 and 1001). The six doublets share a beat, so both votes reach the bank as one
    // group, and the only stub that any order allows carries all four planes.
    static function automatic crossing_stimulus disjoint_crossing(random_source random, int bank, ref int avoid[$]);
      crossing_stimulus stimulus;
      int bin;
      int column0;
      int column_step;
      int row;
      logic [3:0] lower_set;
      stimulus = new();
      bin = pick_track_bin(random, bank, avoid);
      case (random.range(0, 2))
        0: lower_set = 4'b0011;
        1: lower_set = 4'b0101;
        default: lower_set = 4'b1001;
      endcase
      void'(track_for_bin(bin / 64, bin % 64, column0, column_step));
      row = random.range(4, 160);
      for (int plane = 0; plane < PLANES; plane++)
        stimulus.add_pixel(plane, column0 + plane * column_step, lower_set[plane] ? row : row + 20, random.range(4, 15));
      stimulus.finish();
      return stimulus;
    endfunction

    // Probe for one expected cluster of a pattern plane: a straight track through (x, y) on two partner planes,
    // with a slope of slope_step half pixels per plane. The partners alone hold two planes, so the bin fires
    // only if the pattern plane holds a cluster at (x, y).
    static function automatic void add_probe(crossing_stimulus stimulus, int plane, int x, int y, int slope_step);
        int partners;
      partners = 0;
      for (int partner = 0; partner < PLANES && partners < 2; partner++) begin
        if (partner != plane) begin
          stimulus.add_cluster(partner, x + slope_step * (partner - plane), y, 15);
          partners++;
        end
      end
    endfunction

    // Dense pixels in two to four neighbouring columns of each plane, so that eight to ten groups stay open
    // and later pixels test same-column against previous-column adjacency for every entry
    static function automatic crossing_stimulus group_crossing(random_source random, real density);
      crossing_stimulus stimulus;
      int column0;
      int row0;
      int rows;
      int columns;
      bit aligned;
      stimulus = new();
      aligned = random.chance(0.5);
      for (int plane = 0; plane < PLANES; plane++) begin
        // aligned planes share the patch, so that many doublets meet in a few bins and fire
        if (plane == 0 || !aligned) begin
          columns = random.range(2, 4);
          rows = random.range(20, 44);
          column0 = random.range(BAND_LO, BAND_HI - columns);
          row0 = random.range(0, ROWS - rows);
        end
        for (int column = column0; column < column0 + columns; column++) begin
          for (int row = row0; row < row0 + rows; row++) begin
            if (random.chance(density)) stimulus.add_pixel(plane, column, row, random.range(1, 15));
          end
        end
      end
      stimulus.finish();
      return stimulus;
    endfunction

    // Tracks on three or four planes with any column step and a one-column jitter, rows far apart, so that
    // the doublets of a track spread over neighbouring bins and a fire often needs one exact vote
    static function automatic crossing_stimulus edge_crossing(random_source random, int tracks);
      crossing_stimulus stimulus;
      int column_step;
      int column0;
      int skipped;
      int column;
      stimulus = new();
      for (int track = 0; track < tracks; track++) begin
        column_step = random.range(-10, 10);
        column0 = random.range(BAND_LO + 40, BAND_HI - 40);
        skipped = random.range(0, 5);
        for (int plane = 0; plane < PLANES; plane++) begin
          if (plane == skipped) continue;
          column = column0 + plane * column_step;
          if (random.chance(0.3)) column += random.chance(0.5) ? 1 : -1;
          stimulus.add_pixel(plane, column, 6 + track * (ROWS - 12) / tracks, random.range(4, 15));
        end
      end
      stimulus.finish();
      return stimulus;
    endfunction
  endclass

endpackage
