// Self-test of the reference model against the specification's examples and a brute-force vote order search
module tsb_model_selftest;
  import tsb_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen !== expected) begin
      failures++;
      $display("MODEL FAIL %s: %0d, expected %0d", what, seen, expected);
    end
  endtask

  function automatic void add_pixel(ref logic [23:0] words[$], input int column, input int row, input int charge);
    words.push_back(pixel_word(column, row, charge, 0));
  endfunction

  function automatic void finish_crossing(ref logic [23:0] words[$]);
    if (words.size() == 0) words.push_back(trailer_word());
    else words[words.size() - 1][23] = 1'b1;
  endfunction

  // Multiset permutations in lexicographic order
  function automatic bit next_permutation(ref int items[$]);
    int pivot;
    int swap_index;
    int temporary;
    pivot = items.size() - 2;
    while (pivot >= 0 && items[pivot] >= items[pivot + 1]) pivot--;
    if (pivot < 0) return 0;
    swap_index = items.size() - 1;
    while (items[swap_index] <= items[pivot]) swap_index--;
    temporary = items[pivot];
    items[pivot] = items[swap_index];
    items[swap_index] = temporary;
    for (int low = pivot + 1, high = items.size() - 1; low < high; low++, high--) begin
      temporary = items[low];
      items[low] = items[high];
      items[high] = temporary;
    end
    return 1;
  endfunction

  function automatic bit [127:0] brute_force(int votes_per_pair[PAIRS], output bit fires_always, output bit fires_never);
    int order[$];
    bit [127:0] outcomes;
    logic [3:0] mask;
    logic [3:0] next_mask;
    int count;
    int fired;
    outcomes = '0;
    fires_always = 1;
    fires_never = 1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int vote = 0; vote < votes_per_pair[pair]; vote++) order.push_back(pair);
    end
    do begin
      mask = 0;
      count = 0;
      fired = 0;
      foreach (order[index]) begin
        next_mask = mask | pair_mask(order[index]);
        count = count < 7 ? count + 1 : 7;
        if (popcount4(next_mask) >= 3 && popcount4(mask) < 3) begin
          outcomes[int'(next_mask) * 8 + count] = 1'b1;
          fired++;
        end
        mask = next_mask;
      end
      if (fired > 1) $display("MODEL FAIL brute force fired twice");
      if (fired == 0) fires_always = 0;
      else fires_never = 0;
    end while (next_permutation(order));
    return outcomes;
  endfunction

  initial begin
    tsb_config settings;
    cluster_t kept[$];
    logic [23:0] words[$];
    logic [23:0] empty_words[$];
    int hit_drops;
    int cluster_drops;
    crossing_result result;
    stub_scoreboard board;
    int votes_per_pair[PAIRS];
    bit [127:0] model_outcomes;
    bit [127:0] search_outcomes;
    bit fires_always;
    bit fires_never;
    int seed;
    string message;
    cluster_t lower;
    cluster_t upper;
    logic [3:0] union_mask;

    settings = new();

    // nine groups in two columns
    for (int row = 0; row <= 16; row += 2) add_pixel(words, 10, row, 5);
    for (int row = 1; row <= 15; row += 2) add_pixel(words, 11, row, 5);
    finish_crossing(words);
    hit_drops = 0;
    cluster_drops = 0;
    tsb_reference::build_clusters(words, 0, kept, hit_drops, cluster_drops);
    expect_equal("nine groups: kept", kept.size(), 8);
    expect_equal("nine groups: cluster drops", cluster_drops, 1);
    expect_equal("nine groups: hit drops", hit_drops, 0);
    for (int entry = 0; entry < 8; entry++) begin
      expect_equal($sformatf("nine groups: entry %0d x", entry), kept[entry].x, 21);
      expect_equal($sformatf("nine groups: entry %0d y", entry), kept[entry].y, 4 * entry + 1);
      expect_equal($sformatf("nine groups: entry %0d size", entry), kept[entry].size, 2);
      expect_equal($sformatf("nine groups: entry %0d charge", entry), kept[entry].charge, 10);
    end

    // the ninth group is the one below the limit when a threshold removes another
    kept.delete();
    cluster_drops = 0;
    tsb_reference::build_clusters(words, 11, kept, hit_drops, cluster_drops);
    expect_equal("nine groups, threshold 11: kept", kept.size(), 0);
    kept.delete();
    words[0][21:18] = 4'd0;
    words[9][21:18] = 4'd0;
    tsb_reference::build_clusters(words, 5, kept, hit_drops, cluster_drops);
    expect_equal("nine groups, one below threshold: kept", kept.size(), 8);
    expect_equal("nine groups, one below threshold: last y", kept[7].y, 32);
    expect_equal("nine groups, one below threshold: drops", cluster_drops, 0);

    // U shape: two arms stay two clusters
    words.delete();
    kept.delete();
    add_pixel(words, 20, 5, 3);
    add_pixel(words, 20, 9, 3);
    add_pixel(words, 21, 5, 3);
    add_pixel(words, 21, 9, 3);
    add_pixel(words, 22, 5, 3);
    add_pixel(words, 22, 6, 3);
    add_pixel(words, 22, 7, 3);
    add_pixel(words, 22, 8, 3);
    add_pixel(words, 22, 9, 3);
    finish_crossing(words);
    tsb_reference::build_clusters(words, 0, kept, hit_drops, cluster_drops);
    expect_equal("U shape: clusters", kept.size(), 2);
    expect_equal("U shape: first arm size", kept[0].size, 7);
    expect_equal("U shape: second arm size", kept[1].size, 2);
    expect_equal("U shape: second arm y", kept[1].y, 18);

    // pixel touching two groups joins the lower entry
    words.delete();
    kept.delete();
    add_pixel(words, 10, 0, 1);
    add_pixel(words, 10, 2, 2);
    add_pixel(words, 11, 1, 4);
    add_pixel(words, 11, 2, 8);
    finish_crossing(words);
    tsb_reference::build_clusters(words, 0, kept, hit_drops, cluster_drops);
    expect_equal("two groups: clusters", kept.size(), 2);
    expect_equal("two groups: entry 0 charge", kept[0].charge, 13);
    expect_equal("two groups: entry 0 x", kept[0].x, 21);
    expect_equal("two groups: entry 0 y", kept[0].y, 2);
    expect_equal("two groups: entry 1 x", kept[1].x, 20);
    expect_equal("two groups: entry 1 y", kept[1].y, 4);

    // table full, groups closing behind, saturation
    words.delete();
    kept.delete();
    hit_drops = 0;
    cluster_drops = 0;
    for (int row = 0; row <= 20; row += 2) add_pixel(words, 5, row, 15);
    for (int column = 7; column < 30; column++) begin
      for (int row = 100; row < 102; row++) add_pixel(words, column, row, 15);
    end
    finish_crossing(words);
    tsb_reference::build_clusters(words, 0, kept, hit_drops, cluster_drops);
    expect_equal("table full: hit drops", hit_drops, 1);
    expect_equal("table full: cluster drops", cluster_drops, 3);
    expect_equal("table full: kept", kept.size(), 8);
    expect_equal("table full: first x", kept[0].x, 10);

    words.delete();
    kept.delete();
    for (int column = 40; column < 60; column++) add_pixel(words, column, 7, 15);
    finish_crossing(words);
    tsb_reference::build_clusters(words, 0, kept, hit_drops, cluster_drops);
    expect_equal("long cluster: size saturates", kept[0].size, 15);
    expect_equal("long cluster: charge saturates", kept[0].charge, 255);
    expect_equal("long cluster: x", kept[0].x, 99);

    // a dropped empty word and an empty trailer
    words.delete();
    kept.delete();
    words.push_back(24'h40_0000);
    add_pixel(words, 3, 3, 3);
    words.push_back(trailer_word());
    tsb_reference::build_clusters(words, 0, kept, hit_drops, cluster_drops);
    expect_equal("empty words: clusters", kept.size(), 1);

    // doublet arithmetic rounds towards minus infinity
    settings.set_pair(0, -3, 0, 0, -8192 * 2 + 5, -4, 4);
    lower.x = 100;
    lower.y = 50;
    upper.x = 90;
    upper.y = 54;
    // slope = 30 -> sbin 0; intercept = 102400 - 16379 = 86021 -> ibin 10
    expect_equal("doublet: bin", tsb_reference::doublet_bin(settings, 0, lower, upper), 10);
    upper.y = 55;
    expect_equal("doublet: outside y window", tsb_reference::doublet_bin(settings, 0, lower, upper), -1);
    upper.y = 46;
    expect_equal("doublet: y window low edge", tsb_reference::doublet_bin(settings, 0, lower, upper), 10);
    settings.set_pair(0, 1024, -11 * 1024, 0, 0, -512, 511);
    upper.x = 101;
    expect_equal("doublet: negative slope bin", tsb_reference::doublet_bin(settings, 0, lower, upper), -1);
    settings.set_pair(0, 1024, -1 * 1024, 0, 0, -512, 511);
    expect_equal("doublet: slope bin 0", tsb_reference::doublet_bin(settings, 0, lower, upper), 12);
    settings.set_pair(0, 1024, 46 * 1024, 0, 0, -512, 511);
    expect_equal("doublet: slope bin 47", tsb_reference::doublet_bin(settings, 0, lower, upper), 47 * 64 + 12);
    settings.set_pair(0, 1024, 47 * 1024, 0, 0, -512, 511);
    expect_equal("doublet: slope bin 48", tsb_reference::doublet_bin(settings, 0, lower, upper), -1);
    settings.set_pair(0, 0, 0, 0, -102400 - 1, -512, 511);
    expect_equal("doublet: intercept -1", tsb_reference::doublet_bin(settings, 0, lower, upper), -1);
    settings.set_pair(0, 0, 0, 0, 64 * 8192 - 102400 - 1, -512, 511);
    expect_equal("doublet: intercept bin 63", tsb_reference::doublet_bin(settings, 0, lower, upper), 63);
    settings.set_pair(0, 0, 0, 0, 64 * 8192 - 102400, -512, 511);
    expect_equal("doublet: intercept bin 64", tsb_reference::doublet_bin(settings, 0, lower, upper), -1);
    settings.reset();
    expect_equal("reset window low", settings.ywin_lo(3), -512);
    expect_equal("reset window high", settings.ywin_hi(3), 511);

    // vote outcomes against every order of the votes
    seed = 7;
    for (int trial = 0; trial < 3000; trial++) begin
      int total;
      total = 0;
      union_mask = 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        votes_per_pair[pair] = ($urandom(seed) % 4 == 0) ? int'($urandom() % 4) : 0;
        seed++;
        if (trial % 10 == 0 && pair == trial / 10 % PAIRS) votes_per_pair[pair] = 5 + trial / 60 % 4;
        if (total + votes_per_pair[pair] > 10) votes_per_pair[pair] = 0;
        total += votes_per_pair[pair];
        if (votes_per_pair[pair] > 0) union_mask |= pair_mask(pair);
      end
      model_outcomes = tsb_reference::allowed_outcomes(votes_per_pair);
      search_outcomes = brute_force(votes_per_pair, fires_always, fires_never);
      if (popcount4(union_mask) >= 3) begin
        if (!fires_always) begin
          failures++;
          $display("MODEL FAIL a vote order misses the fire");
        end
        if (model_outcomes != search_outcomes) begin
          failures++;
          $display("MODEL FAIL outcomes%s, search gives%s", tsb_reference::outcomes_text(model_outcomes), tsb_reference::outcomes_text(search_outcomes));
        end
      end else if (!fires_never) begin
        failures++;
        $display("MODEL FAIL fires with fewer than three planes");
      end
    end

    // disjoint pairs jump from two planes to four
    votes_per_pair = '{1, 0, 0, 0, 0, 1};
    expect_equal("disjoint pairs", tsb_reference::allowed_outcomes(votes_per_pair), 128'd1 << (15 * 8 + 2));

    // register map
    expect_equal("listed ID", tsb_config::is_listed(12'h000), 1);
    expect_equal("unlisted 0x00C", tsb_config::is_listed(12'h00C), 0);
    expect_equal("listed READ_COUNT", tsb_config::is_listed(12'h03C), 1);
    expect_equal("unlisted 0x040", tsb_config::is_listed(12'h040), 0);
    expect_equal("listed YWINDOW5", tsb_config::is_listed(12'h1B0), 1);
    expect_equal("unlisted 0x1B4", tsb_config::is_listed(12'h1B4), 0);
    expect_equal("unlisted 0x114", tsb_config::is_listed(12'h114), 0);
    expect_equal("unlisted 0x1C0", tsb_config::is_listed(12'h1C0), 0);
    expect_equal("misaligned", tsb_config::is_listed(12'h102), 0);
    settings.write_register(12'h1B0, 32'hFFFF_FFFF);
    expect_equal("YWINDOW5 mask", settings.read_register(12'h1B0), 32'h03FF_03FF);
    settings.write_register(12'h004, 32'hFFFF_FFFF);
    expect_equal("CONTROL mask", settings.read_register(12'h004), 32'h2);

    // scoreboard: a known crossing, then wrong stubs must be refused
    settings.reset();
    settings.set_pair(0, 0, 10 * 1024, 0, -int'(24 * 1024) + 5 * 8192, -512, 511);
    settings.set_pair(1, 0, 10 * 1024, 0, -int'(24 * 1024) + 5 * 8192, -512, 511);
    settings.set_pair(3, 0, 10 * 1024, 0, -int'(24 * 1024) + 5 * 8192, -512, 511);
    words.delete();
    add_pixel(words, 12, 40, 9);
    finish_crossing(words);
    begin
      logic [23:0] words1[$];
      logic [23:0] words2[$];
      logic [23:0] words3[$];
      words1 = words;
      words2 = words;
      words3.push_back(trailer_word());
      result = tsb_reference::evaluate_crossing(settings, 0, words, words1, words2, words3);
    end
    expect_equal("scoreboard crossing: votes", result.votes, 3);
    expect_equal("scoreboard crossing: fired", result.fired(), 1);
    expect_equal("scoreboard crossing: fired bin", result.allowed.exists(10 * 64 + 5), 1);
    board = new();
    board.add(result);
    empty_words.push_back(trailer_word());
    board.add(tsb_reference::evaluate_crossing(settings, 1, empty_words, empty_words, empty_words, empty_words));
    board.add(result);
    expect_equal("scoreboard: incomplete", board.complete(), 0);
    message = board.check({13'd0, 12'(10 * 64 + 5), 4'b0111, 3'd3}, 1);
    if (message == "") begin
      failures++;
      $display("MODEL FAIL scoreboard took a wrong count");
    end
    message = board.check({13'd0, 12'(10 * 64 + 5), 4'b0111, 3'd2}, 2);
    if (message == "") begin
      failures++;
      $display("MODEL FAIL scoreboard took a stub twice");
    end
    message = board.check({13'd2, 12'(10 * 64 + 6), 4'b0111, 3'd2}, 3);
    if (message == "") begin
      failures++;
      $display("MODEL FAIL scoreboard took a bin that does not fire");
    end
    message = board.check({13'd2, 12'(10 * 64 + 5), 4'b0111, 3'd2}, 4);
    expect_equal("scoreboard: correct stub", message == "", 1);
    expect_equal("scoreboard: complete", board.complete(), 1);
    message = board.check({13'd0, 12'(10 * 64 + 5), 4'b0111, 3'd2}, 5);
    if (message == "") begin
      failures++;
      $display("MODEL FAIL scoreboard took a stub out of crossing order");
    end
    board.clear();
    board.add(result);
    board.add(result);
    message = board.check({13'd1, 12'(10 * 64 + 5), 4'b0111, 3'd2}, 6);
    if (message == "") begin
      failures++;
      $display("MODEL FAIL scoreboard took a stub while the crossing prior misses one");
    end

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d checks", failures);
    $finish;
  end
endmodule
