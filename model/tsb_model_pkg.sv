// Reference model of Oviedo-TSB: clusters, doublets, votes, stubs and registers
package tsb_model_pkg;

  localparam int PLANES = 4;
  localparam int PAIRS = 6;
  localparam int GROUPS = 10;
  localparam int CLUSTER_LIMIT = 8;
  localparam int BINS = 3072;
  localparam int CROSSING_MODULO = 8192;

  localparam logic [31:0] ID_VALUE = 32'h5453_4201;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h020;
  localparam logic [11:0] ADDR_STUB_COUNT = 12'h030;
  localparam logic [11:0] ADDR_CROSSING_COUNT = 12'h034;
  localparam logic [11:0] ADDR_SNOOP_COUNT = 12'h038;
  localparam logic [11:0] ADDR_READ_COUNT = 12'h03C;
  localparam logic [11:0] ADDR_PAIR = 12'h100;
  localparam logic [11:0] PAIR_STRIDE = 12'h020;
  localparam logic [11:0] OFFSET_SLOPE_K = 12'h000;
  localparam logic [11:0] OFFSET_SLOPE_OFFSET = 12'h004;
  localparam logic [11:0] OFFSET_ICPT_K = 12'h008;
  localparam logic [11:0] OFFSET_ICPT_OFFSET = 12'h00C;
  localparam logic [11:0] OFFSET_YWINDOW = 12'h010;

  localparam logic [31:0] YWINDOW_RESET = 32'h01FF_0200;

  typedef struct packed {
    logic [9:0] x;
    logic [8:0] y;
    logic [3:0] size;
    logic [7:0] charge;
  } cluster_t;

  typedef struct packed {
    logic last;
    logic empty;
    logic [3:0] charge;
    logic [8:0] column;
    logic [7:0] row;
    logic spare;
  } hit_word_t;

  // pair table
  function automatic int pair_lower(int pair);
    case (pair)
      0, 1, 2: return 0;
      3, 4: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int pair_upper(int pair);
    case (pair)
      0: return 1;
      1, 3: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [3:0] pair_mask(int pair);
    return 4'((1 << pair_lower(pair)) | (1 << pair_upper(pair)));
  endfunction

  function automatic int popcount4(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic int sign_extend(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  // hit words
  function automatic logic [23:0] pixel_word(int column, int row, int charge, bit last);
    hit_word_t word;
    word.last = last;
    word.empty = 1'b0;
    word.charge = 4'(charge);
    word.column = 9'(column);
    word.row = 8'(row);
    word.spare = 1'b0;
    return word;
  endfunction

  function automatic logic [23:0] trailer_word();
    return 24'hC0_0000;
  endfunction

  // Register file and the constants that the model uses
  class tsb_config;
    logic [31:0] control;
    logic [31:0] threshold_register[PLANES];
    logic [31:0] slope_k_register[PAIRS];
    logic [31:0] slope_offset_register[PAIRS];
    logic [31:0] icpt_k_register[PAIRS];
    logic [31:0] icpt_offset_register[PAIRS];
    logic [31:0] ywindow_register[PAIRS];

    function new();
      reset();
    endfunction

    function void reset();
      control = 0;
      for (int plane = 0; plane < PLANES; plane++) threshold_register[plane] = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        slope_k_register[pair] = 0;
        slope_offset_register[pair] = 0;
        icpt_k_register[pair] = 0;
        icpt_offset_register[pair] = 0;
        ywindow_register[pair] = YWINDOW_RESET;
      end
    endfunction

    function void copy_from(tsb_config other);
      control = other.control;
      threshold_register = other.threshold_register;
      slope_k_register = other.slope_k_register;
      slope_offset_register = other.slope_offset_register;
      icpt_k_register = other.icpt_k_register;
      icpt_offset_register = other.icpt_offset_register;
      ywindow_register = other.ywindow_register;
    endfunction

    // decoded constants
    function int threshold(int plane);
      return int'(threshold_register[plane][7:0]);
    endfunction
    function int slope_k(int pair);
      return sign_extend(slope_k_register[pair], 12);
    endfunction
    function int slope_offset(int pair);
      return sign_extend(slope_offset_register[pair], 24);
    endfunction
    function int icpt_k(int pair);
      return sign_extend(icpt_k_register[pair], 12);
    endfunction
    function int icpt_offset(int pair);
      return sign_extend(icpt_offset_register[pair], 24);
    endfunction
    function int ywin_lo(int pair);
      return sign_extend({22'd0, ywindow_register[pair][9:0]}, 10);
    endfunction
    function int ywin_hi(int pair);
      return sign_extend({22'd0, ywindow_register[pair][25:16]}, 10);
    endfunction

    // Address map of the read-write registers: returns the field mask, 0 when not RW
    static function logic [31:0] rw_mask(logic [11:0] address);
      if (address == ADDR_CONTROL) return 32'h0000_0002;
      if (address >= ADDR_THRESHOLD && address < ADDR_OVERFLOW && address[1:0] == 0) return 32'h0000_00FF;
      if (address >= ADDR_PAIR && address < ADDR_PAIR + PAIRS * PAIR_STRIDE && address[1:0] == 0) begin
        case ((address - ADDR_PAIR) % PAIR_STRIDE)
          OFFSET_SLOPE_K, OFFSET_ICPT_K: return 32'h0000_0FFF;
          OFFSET_SLOPE_OFFSET, OFFSET_ICPT_OFFSET: return 32'h00FF_FFFF;
          OFFSET_YWINDOW: return 32'h03FF_03FF;
          default: return 32'h0;
        endcase
      end
      return 32'h0;
    endfunction

    static function bit is_listed(logic [11:0] address);
      if (address[1:0] != 0) return 0;
      if (address <= ADDR_STATUS) return 1;
      if (address >= ADDR_THRESHOLD && address <= ADDR_READ_COUNT) return 1;
      return rw_mask(address) != 0;
    endfunction

    static function bit is_counter(logic [11:0] address);
      return address >= ADDR_OVERFLOW && address <= ADDR_READ_COUNT && address[1:0] == 0;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] value);
      logic [31:0] masked;
      int pair;
      int offset;
      masked = value & rw_mask(address);
      if (address == ADDR_CONTROL) control = masked;
      else if (address >= ADDR_THRESHOLD && address < ADDR_OVERFLOW) threshold_register[(address - ADDR_THRESHOLD) / 4] = masked;
      else if (rw_mask(address) != 0) begin
        pair = (address - ADDR_PAIR) / PAIR_STRIDE;
        offset = (address - ADDR_PAIR) % PAIR_STRIDE;
        case (offset)
          OFFSET_SLOPE_K: slope_k_register[pair] = masked;
          OFFSET_SLOPE_OFFSET: slope_offset_register[pair] = masked;
          OFFSET_ICPT_K: icpt_k_register[pair] = masked;
          OFFSET_ICPT_OFFSET: icpt_offset_register[pair] = masked;
          default: ywindow_register[pair] = masked;
        endcase
      end
    endfunction

    function logic [31:0] read_register(logic [11:0] address);
      int pair;
      int offset;
      if (address == ADDR_ID) return ID_VALUE;
      if (address == ADDR_CONTROL) return control;
      if (address >= ADDR_THRESHOLD && address < ADDR_OVERFLOW) return threshold_register[(address - ADDR_THRESHOLD) / 4];
      if (rw_mask(address) != 0) begin
        pair = (address - ADDR_PAIR) / PAIR_STRIDE;
        offset = (address - ADDR_PAIR) % PAIR_STRIDE;
        case (offset)
          OFFSET_SLOPE_K: return slope_k_register[pair];
          OFFSET_SLOPE_OFFSET: return slope_offset_register[pair];
          OFFSET_ICPT_K: return icpt_k_register[pair];
          OFFSET_ICPT_OFFSET: return icpt_offset_register[pair];
          default: return ywindow_register[pair];
        endcase
      end
      return 32'h0;
    endfunction

    function void set_pair(int pair, int slope_k_value, int slope_offset_value, int icpt_k_value,
                           int icpt_offset_value, int ywin_lo_value, int ywin_hi_value);
      slope_k_register[pair] = 32'(slope_k_value) & 32'hFFF;
      slope_offset_register[pair] = 32'(slope_offset_value) & 32'hFF_FFFF;
      icpt_k_register[pair] = 32'(icpt_k_value) & 32'hFFF;
      icpt_offset_register[pair] = 32'(icpt_offset_value) & 32'hFF_FFFF;
      ywindow_register[pair] = ((32'(ywin_hi_value) & 32'h3FF) << 16) | (32'(ywin_lo_value) & 32'h3FF);
    endfunction
  endclass

  // Expected outcome of one crossing
  class crossing_result;
    int number;
    cluster_t kept[PLANES][$];
    int hit_drops[PLANES];
    int cluster_drops[PLANES];
    int doublets;
    int votes;
    int bin_votes[int];             // bin * 8 + pair -> votes
    bit [127:0] allowed[int];       // fired bin -> allowed (mask * 8 + count)
    bit undefined;                   // clusters undefined: any well-formed stub is accepted

    function new();
      number = 0;
      doublets = 0;
      votes = 0;
      undefined = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        hit_drops[plane] = 0;
        cluster_drops[plane] = 0;
      end
    endfunction

    function int fired();
      return allowed.num();
    endfunction

    function int kept_total();
      return kept[0].size() + kept[1].size() + kept[2].size() + kept[3].size();
    endfunction
  endclass

  // The model proper, as class methods so that a simulator compiles each once
  class tsb_reference;

    // Streaming cluster rule of one plane and one crossing
    static function automatic void build_clusters(ref logic [23:0] words[$], input int threshold,
                                           ref cluster_t kept[$], ref int hit_drops, ref int cluster_drops);
        bit open[GROUPS];
      int column_lo[GROUPS];
      int column_hi[GROUPS];
      int row_lo[GROUPS];
      int row_hi[GROUPS];
      int size[GROUPS];
      int charge[GROUPS];
      int last_lo[GROUPS];
      int last_hi[GROUPS];
      bit before_valid[GROUPS];
      int before_lo[GROUPS];
      int before_hi[GROUPS];
      hit_word_t word;
      int column;
      int row;
      int joined;
      int free_entry;
      bit adjacent;

      for (int entry = 0; entry < GROUPS; entry++) open[entry] = 0;

      foreach (words[index]) begin
        word = words[index];

        if (!word.empty) begin
          column = int'(word.column);
          row = int'(word.row);

          // close groups left behind
          for (int entry = 0; entry < GROUPS; entry++) begin
            if (open[entry] && column_hi[entry] < column - 1) begin
              close_group(column_lo[entry] + column_hi[entry], row_lo[entry] + row_hi[entry], size[entry],
                          charge[entry], threshold, kept, cluster_drops);
              open[entry] = 0;
            end
          end

          // lowest adjacent entry
          joined = -1;
          for (int entry = 0; entry < GROUPS; entry++) begin
            if (open[entry] && joined < 0) begin
              adjacent = 0;
              if (column_hi[entry] == column && row <= last_hi[entry] + 1) adjacent = 1;
              if (column_hi[entry] == column - 1 && row >= last_lo[entry] - 1 && row <= last_hi[entry] + 1) adjacent = 1;
              if (column_hi[entry] == column && before_valid[entry] && row >= before_lo[entry] - 1 &&
                  row <= before_hi[entry] + 1) adjacent = 1;
              if (adjacent) joined = entry;
            end
          end

          if (joined >= 0) begin
            if (column_hi[joined] == column) begin
              if (row < last_lo[joined]) last_lo[joined] = row;
              if (row > last_hi[joined]) last_hi[joined] = row;
            end else begin
              before_valid[joined] = 1;
              before_lo[joined] = last_lo[joined];
              before_hi[joined] = last_hi[joined];
              last_lo[joined] = row;
              last_hi[joined] = row;
              column_hi[joined] = column;
            end
            if (row < row_lo[joined]) row_lo[joined] = row;
            if (row > row_hi[joined]) row_hi[joined] = row;
            if (size[joined] < 15) size[joined]++;
            charge[joined] += int'(word.charge);
            if (charge[joined] > 255) charge[joined] = 255;
          end else begin
            free_entry = -1;
            for (int entry = GROUPS - 1; entry >= 0; entry--) begin
              if (!open[entry]) free_entry = entry;
            end
            if (free_entry < 0) begin
              hit_drops++;
            end else begin
              open[free_entry] = 1;
              column_lo[free_entry] = column;
              column_hi[free_entry] = column;
              row_lo[free_entry] = row;
              row_hi[free_entry] = row;
              last_lo[free_entry] = row;
              last_hi[free_entry] = row;
              before_valid[free_entry] = 0;
              size[free_entry] = 1;
              charge[free_entry] = int'(word.charge);
            end
          end
        end

        // end of crossing
        if (word.last) begin
          for (int entry = 0; entry < GROUPS; entry++) begin
            if (open[entry]) begin
              close_group(column_lo[entry] + column_hi[entry], row_lo[entry] + row_hi[entry], size[entry],
                          charge[entry], threshold, kept, cluster_drops);
              open[entry] = 0;
            end
          end
        end
      end
    endfunction

    static function automatic void close_group(int x, int y, int size, int charge, int threshold,
                                        ref cluster_t kept[$], ref int cluster_drops);
      cluster_t cluster;
      if (charge < threshold) return;
      if (kept.size() >= CLUSTER_LIMIT) begin
        cluster_drops++;
        return;
      end
      cluster.x = 10'(x);
      cluster.y = 9'(y);
      cluster.size = 4'(size);
      cluster.charge = 8'(charge);
      kept.push_back(cluster);
    endfunction

    // Doublet arithmetic: returns the bin, or -1 when the doublet casts no vote
    static function automatic int doublet_bin(tsb_config settings, int pair, cluster_t lower, cluster_t upper);
        int dx;
      int dy;
      int slope;
      int intercept;
      int sbin;
      int ibin;
      dx = int'(upper.x) - int'(lower.x);
      dy = int'(upper.y) - int'(lower.y);
      slope = dx * settings.slope_k(pair) + settings.slope_offset(pair);
      intercept = int'(lower.x) * 1024 + dx * settings.icpt_k(pair) + settings.icpt_offset(pair);
      sbin = slope >>> 10;
      ibin = intercept >>> 13;
      if (dy < settings.ywin_lo(pair) || dy > settings.ywin_hi(pair)) return -1;
      if (sbin < 0 || sbin > 47 || ibin < 0 || ibin > 63) return -1;
      return sbin * 64 + ibin;
    endfunction

    // (mask, count) values that some vote order gives on the firing vote, from the votes per pair.
    // Before the firing vote the mask holds at most two planes, so the votes before it all come
    // from one pair, and the firing vote comes from any other pair.
    static function automatic bit [127:0] allowed_outcomes(int votes_per_pair[PAIRS]);
        bit [127:0] outcomes;
      logic [3:0] mask;
      int count;
      outcomes = '0;
      for (int first = 0; first < PAIRS; first++) begin
        for (int second = 0; second < PAIRS; second++) begin
          if (first != second && votes_per_pair[first] > 0 && votes_per_pair[second] > 0) begin
            mask = pair_mask(first) | pair_mask(second);
            for (int prior = 1; prior <= votes_per_pair[first]; prior++) begin
              count = prior + 1 > 7 ? 7 : prior + 1;
              outcomes[int'(mask) * 8 + count] = 1'b1;
            end
          end
        end
      end
      return outcomes;
    endfunction

    static function automatic string outcomes_text(bit [127:0] outcomes);

        string text;
      text = "";
      for (int index = 0; index < 128; index++) begin
        if (outcomes[index]) text = {text, $sformatf(" %b/%0d", 4'(index / 8), index % 8)};
      end
      return text;
    endfunction

    // Whole crossing: clusters of every plane, doublets, votes and fired bins
    static function automatic crossing_result evaluate_crossing(tsb_config settings, int crossing_number,
                                                         input logic [23:0] words0[$], input logic [23:0] words1[$],
                                                         input logic [23:0] words2[$], input logic [23:0] words3[$]);
        crossing_result result;
      int votes_per_pair[PAIRS];
      int bin;
      int lower;
      int upper;
      logic [3:0] union_mask;

      result = new();
      result.number = crossing_number;
      build_clusters(words0, settings.threshold(0), result.kept[0], result.hit_drops[0], result.cluster_drops[0]);
      build_clusters(words1, settings.threshold(1), result.kept[1], result.hit_drops[1], result.cluster_drops[1]);
      build_clusters(words2, settings.threshold(2), result.kept[2], result.hit_drops[2], result.cluster_drops[2]);
      build_clusters(words3, settings.threshold(3), result.kept[3], result.hit_drops[3], result.cluster_drops[3]);

      // votes
      for (int pair = 0; pair < PAIRS; pair++) begin
        lower = pair_lower(pair);
        upper = pair_upper(pair);
        foreach (result.kept[lower][a]) begin
          foreach (result.kept[upper][b]) begin
            result.doublets++;
            bin = doublet_bin(settings, pair, result.kept[lower][a], result.kept[upper][b]);
            if (bin >= 0) begin
              result.votes++;
              if (result.bin_votes.exists(bin * 8 + pair)) result.bin_votes[bin * 8 + pair]++;
              else result.bin_votes[bin * 8 + pair] = 1;
            end
          end
        end
      end

      // fired bins
      for (int candidate = 0; candidate < BINS; candidate++) begin
        union_mask = 0;
        for (int pair = 0; pair < PAIRS; pair++) begin
          votes_per_pair[pair] = result.bin_votes.exists(candidate * 8 + pair) ? result.bin_votes[candidate * 8 + pair] : 0;
          if (votes_per_pair[pair] > 0) union_mask |= pair_mask(pair);
        end
        if (popcount4(union_mask) >= 3) result.allowed[candidate] = allowed_outcomes(votes_per_pair);
      end
      return result;
    endfunction
  endclass

  // Checks stubs against the expected crossings, in order
  class stub_scoreboard;
    crossing_result expected[$];
    int current;
    bit current_open;
    bit seen[int];
    int remaining;
    int stubs;
    int errors;
    longint last_stub_cycle[int];

    function new();
      clear();
    endfunction

    function void clear();
      expected.delete();
      seen.delete();
      last_stub_cycle.delete();
      current = 0;
      current_open = 0;
      remaining = 0;
      stubs = 0;
      errors = 0;
    endfunction

    function void add(crossing_result result);
      expected.push_back(result);
    endfunction

    local function void open_current();
      seen.delete();
      remaining = expected[current].undefined ? 0 : expected[current].fired();
      current_open = 1;
    endfunction

    function string missing_text(int index);
      string text;
      text = "";
      foreach (expected[index].allowed[bin]) begin
        if (!(index == current && current_open && seen.exists(bin))) text = {text, $sformatf(" %0d", bin)};
      end
      return text;
    endfunction

    // returns an empty string for a correct stub
    function string check(logic [31:0] word, longint cycle);
      int crossing;
      int bin;
      logic [3:0] mask;
      int count;
      string message;
      crossing = int'(word[31:19]);
      bin = int'(word[18:7]);
      mask = word[6:3];
      count = int'(word[2:0]);
      stubs++;

      if (current >= expected.size()) begin
        errors++;
        return $sformatf("stub %08h (crossing %0d bin %0d mask %b count %0d) after every sent crossing", word, crossing,
                         bin, mask, count);
      end
      if (!current_open) open_current();

      // move to the stub's crossing
      while ((current % CROSSING_MODULO) != crossing) begin
        if (remaining > 0) begin
          errors++;
          message = $sformatf("stub %08h of crossing %0d arrived while crossing %0d still misses bins%s", word,
                              crossing, current, missing_text(current));
          remaining = 0;
          return message;
        end
        if (current + 1 >= expected.size()) begin
          errors++;
          return $sformatf("stub %08h (crossing %0d bin %0d) is out of crossing order or for a crossing not sent (at crossing %0d)",
                           word, crossing, bin, current);
        end
        current++;
        open_current();
      end

      last_stub_cycle[current] = cycle;

      if (expected[current].undefined) begin
        if (seen.exists(bin)) begin
          errors++;
          return $sformatf("crossing %0d: bin %0d sent twice", current, bin);
        end
        seen[bin] = 1;
        if (bin >= BINS || popcount4(mask) < 3 || count < 2) begin
          errors++;
          return $sformatf("crossing %0d: malformed stub %08h (bin %0d mask %b count %0d)", current, word, bin, mask, count);
        end
        return "";
      end

      if (!expected[current].allowed.exists(bin)) begin
        errors++;
        return $sformatf("crossing %0d: bin %0d (mask %b count %0d) does not fire in the model", current, bin, mask, count);
      end
      if (seen.exists(bin)) begin
        errors++;
        return $sformatf("crossing %0d: bin %0d sent twice", current, bin);
      end
      seen[bin] = 1;
      remaining--;
      if (!expected[current].allowed[bin][int'(mask) * 8 + count]) begin
        errors++;
        return $sformatf("crossing %0d: bin %0d carries mask %b count %0d, expected one of%s", current, bin, mask, count,
                         tsb_reference::outcomes_text(expected[current].allowed[bin]));
      end
      return "";
    endfunction

    // every crossing up to and including the last one has sent all its stubs
    function bit complete();
      if (expected.size() == 0) return 1;
      if (!current_open && expected[current].fired() > 0 && !expected[current].undefined) return 0;
      if (current_open && remaining > 0) return 0;
      for (int index = current + 1; index < expected.size(); index++) begin
        if (expected[index].fired() > 0 && !expected[index].undefined) return 0;
      end
      return 1;
    endfunction

    // crossings whose stubs have all been seen, for latency
    function bit crossing_done(int index);
      if (index < current) return 1;
      if (index > current) return expected[index].fired() == 0 || expected[index].undefined;
      if (!current_open) return expected[index].fired() == 0 || expected[index].undefined;
      return remaining == 0;
    endfunction

    function string missing_report();
      string text;
      text = "";
      for (int index = current; index < expected.size(); index++) begin
        if (index == current && current_open && remaining == 0) continue;
        if (!expected[index].undefined && expected[index].fired() > 0)
          text = {text, $sformatf(" crossing %0d bins%s;", index, missing_text(index))};
      end
      return text;
    endfunction
  endclass

endpackage
