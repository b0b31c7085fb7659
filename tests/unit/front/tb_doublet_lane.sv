// Doublet lane against the specification's arithmetic
module tb_doublet_lane;
  import tsb_pkg::*;

  `include "front_model.svh"

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = !clk;

  logic                             command_valid;
  logic                             command_vote;
  logic                             command_last;
  logic [2:0]                       command_pair;
  logic [2:0]                       command_lower;
  logic [2:0]                       command_upper;
  logic [2:0]                       command_lower_y;
  logic [2:0]                       command_upper_y;
  logic [2:0]                       command_lower_plane;
  logic [2:0]                       command_upper_plane;
  logic [NUM_PLANES-1:0][7:0][18:0] fetch_position;
  pair_config_t [NUM_PAIRS-1:0]     pair_config;
  logic [TAG_BITS-1:0]              item_tag;
  logic                             item_valid;
  lane_item_t                       item;
  logic                             credit_return;

  tsb_doublet_lane dut (.*);

  // planes of the pair, one-hot, as the scheduler sends them
  always_comb begin
    case (command_pair)
      3'd0, 3'd1, 3'd2: command_lower_plane = 3'b001;
      3'd3, 3'd4: command_lower_plane = 3'b010;
      default: command_lower_plane = 3'b100;
    endcase
    case (command_pair)
      3'd0: command_upper_plane = 3'b001;
      3'd1, 3'd3: command_upper_plane = 3'b010;
      default: command_upper_plane = 3'b100;
    endcase
  end

  typedef struct {
    bit valid;
    bit last;
    int bin;
    int pair;
  } expect_t;

  expect_t expected[$];
  int errors = 0;
  int votes = 0;
  int cuts = 0;
  int checked = 0;

  // output check, four stages after the command register
  expect_t pipe[6];
  always @(posedge clk) begin
    expect_t now;
    now = pipe[3];
    if (rst_n && now.valid) begin
      bit vote;
      vote = now.bin >= 0;
      checked++;
      if (vote) votes++;
      else cuts++;
      if (vote || now.last) begin
        if (!item_valid || item.vote != vote || item.last != now.last) begin
          $display("ERROR item valid %0d vote %0d last %0d, expected vote %0d last %0d", item_valid, item.vote, item.last, vote, now.last);
          errors++;
        end else if (vote && (item.bank != now.bin % 12 || item.addr != now.bin / 12 || item.mask != model_mask(now.pair))) begin
          $display("ERROR bin %0d: bank %0d addr %0d mask %b", now.bin, item.bank, item.addr, item.mask);
          errors++;
        end
        if (credit_return) begin
          $display("ERROR credit returned for a sent item");
          errors++;
        end
      end else begin
        if (item_valid || !credit_return) begin
          $display("ERROR cut doublet: valid %0d credit %0d", item_valid, credit_return);
          errors++;
        end
      end
    end else if (rst_n && (item_valid || credit_return)) begin
      $display("ERROR unexpected output");
      errors++;
    end
  end

  function automatic logic [23:0] random_bits24();
    return 24'($urandom);
  endfunction

  // a pair configuration with random constants, or one that puts a doublet on a chosen bin edge
  task automatic randomize_config(int k);
    pair_config[k].slope_k = 12'($urandom);
    pair_config[k].icpt_k = 12'($urandom);
    pair_config[k].slope_offset = random_bits24();
    pair_config[k].icpt_offset = random_bits24();
    pair_config[k].ywin_lo = 10'($urandom_range(0, 1023));
    pair_config[k].ywin_hi = 10'($urandom_range(0, 1023));
    if ($urandom_range(0, 3) != 0) begin
      pair_config[k].ywin_lo = 10'(-$urandom_range(0, 400));
      pair_config[k].ywin_hi = 10'($urandom_range(0, 400));
    end
  endtask

  task automatic aim_config(int k, int xa, int xb, int slope_target, int intercept_target);
    int dx;
    dx = xb - xa;
    pair_config[k].slope_offset = 24'(slope_target - dx * int'($signed(pair_config[k].slope_k)));
    pair_config[k].icpt_offset = 24'(intercept_target - xa * 1024 - dx * int'($signed(pair_config[k].icpt_k)));
  endtask

  int slope_edges[] = '{-1, 0, 1, 1023, 1024, 47 * 1024 - 1, 47 * 1024, 48 * 1024 - 1, 48 * 1024, -1024, -1025};
  int intercept_edges[] = '{-1, 0, 8191, 8192, 63 * 8192, 64 * 8192 - 1, 64 * 8192, -8192};

  int issued = 0;

  // each command uses the next pair, so a pair's constants never change under a doublet in flight
  task automatic issue(bit directed);
    int k;
    int a;
    int b;
    int xa;
    int ya;
    int xb;
    int yb;
    expect_t next;
    k = issued % 6;
    issued++;
    a = $urandom_range(0, 7);
    b = $urandom_range(0, 7);
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int i = 0; i < 8; i++) begin
        fetch_position[p][i] = {10'($urandom_range(0, 638)), 9'($urandom_range(0, 382))};
      end
    end
    if ($urandom_range(0, 9) == 0) begin
      fetch_position[model_lower(k)][a] = {10'($urandom_range(0, 1) * 638), 9'($urandom_range(0, 1) * 382)};
      fetch_position[model_upper(k)][b] = {10'($urandom_range(0, 1) * 638), 9'($urandom_range(0, 1) * 382)};
    end
    xa = int'(fetch_position[model_lower(k)][a][18:9]);
    ya = int'(fetch_position[model_lower(k)][a][8:0]);
    xb = int'(fetch_position[model_upper(k)][b][18:9]);
    yb = int'(fetch_position[model_upper(k)][b][8:0]);
    randomize_config(k);
    if (directed) begin
      pair_config[k].ywin_lo = 10'(-512);
      pair_config[k].ywin_hi = 10'd511;
      if ($urandom_range(0, 2) == 0) begin
        pair_config[k].ywin_lo = 10'(yb - ya + $urandom_range(0, 2) - 1);
        pair_config[k].ywin_hi = 10'(yb - ya + $urandom_range(0, 2) - 1);
        aim_config(k, xa, xb, $urandom_range(0, 48 * 1024 - 1), $urandom_range(0, 64 * 8192 - 1));
      end else if ($urandom_range(0, 1) == 0) begin
        aim_config(k, xa, xb, slope_edges[$urandom_range(0, slope_edges.size() - 1)], $urandom_range(0, 64 * 8192 - 1));
      end else begin
        aim_config(k, xa, xb, $urandom_range(0, 48 * 1024 - 1), intercept_edges[$urandom_range(0, intercept_edges.size() - 1)]);
      end
    end
    command_valid = 1;
    command_vote = 1;
    command_last = $urandom_range(0, 7) == 0;
    command_pair = 3'(k);
    command_lower = 3'(a);
    command_upper = 3'(b);
    command_lower_y = 3'(a);
    command_upper_y = 3'(b);
    next.valid = 1;
    next.last = command_last;
    next.pair = k;
    next.bin = model_doublet(xa, ya, xb, yb, pair_config[k]);
    if ($urandom_range(0, 15) == 0) begin
      command_vote = 0;
      command_last = 1;
      next.last = 1;
      next.bin = -1;
    end
    expected.push_back(next);
  endtask

  initial begin
    expect_t idle;
    idle.valid = 0;
    foreach (pipe[i]) pipe[i] = idle;
    command_valid = 0;
    command_vote = 0;
    command_last = 0;
    command_pair = 0;
    command_lower = 0;
    command_upper = 0;
    command_lower_y = 0;
    command_upper_y = 0;
    item_tag = 0;
    for (int k = 0; k < NUM_PAIRS; k++) randomize_config(k);
    repeat (3) @(posedge clk);
    rst_n = 1;
    for (int n = 0; n < 40000; n++) begin
      @(negedge clk);
      if ($urandom_range(0, 3) != 0) begin
        issue(n % 2 == 1);
      end else begin
        command_valid = 0;
      end
    end
    @(negedge clk);
    command_valid = 0;
    repeat (10) @(posedge clk);
    $display("lane: %0d doublets checked, %0d votes, %0d cut, %0d errors", checked, votes, cuts, errors);
    if (errors != 0 || votes < 1000 || cuts < 1000) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // expected stream aligned with the lane stages; the configuration of a doublet stays until its output
  always @(posedge clk) begin
    expect_t incoming;
    incoming.valid = 0;
    if (command_valid) incoming = expected.pop_front();
    for (int s = 5; s > 0; s--) pipe[s] <= pipe[s - 1];
    pipe[0] <= incoming;
  end

endmodule
