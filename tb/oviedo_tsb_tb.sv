// Self-checking top-level testbench of Oviedo-TSB
`timescale 1ns / 1ps

module oviedo_tsb_tb;
  import tsb_model_pkg::*;
  import tsb_traffic_pkg::*;

  localparam real HCLK_PERIOD_NS = 25.0;
  localparam real RESET_NS = 400.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int AHEAD_LIMIT = 32;
  localparam int LATENCY_LIMIT = 24;
  localparam real RATE_LIMIT = 6.0;

  // run settings
  string test_name;
  int seed;
  real core_period_ns;
  real watchdog_ns;
  int errors;

  // ports
  logic clk_core;
  logic hclk;
  logic rst_core_n;
  logic hresetn;
  logic [3:0] hit_valid;
  logic [23:0] hit_data [4];
  wire [3:0] hit_ready;
  wire stub_valid;
  wire [31:0] stub_data;
  logic stub_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  oviedo_tsb dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hit0_valid (hit_valid[0]),
    .hit0_data  (hit_data[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_data  (hit_data[1]),
    .hit1_ready (hit_ready[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_data  (hit_data[2]),
    .hit2_ready (hit_ready[2]),
    .hit3_valid (hit_valid[3]),
    .hit3_data  (hit_data[3]),
    .hit3_ready (hit_ready[3]),
    .stub_valid (stub_valid),
    .stub_data  (stub_data),
    .stub_ready (stub_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shared bench state
  tsb_config registers;
  stub_scoreboard board;
  random_source random;
  longint core_cycle;
  bit checks_on;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, core cycle %0d, %s: %s", $realtime, core_cycle, test_name, message);
    if (errors >= 40) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  `include "tsb_tb_hits.svh"
  `include "tsb_tb_stubs.svh"
  `include "tsb_tb_ahb.svh"
  `include "tsb_tb_steps.svh"
  `include "tsb_tb_drops.svh"
  `include "tsb_tb_runs.svh"

  // Every input and bench variable gets a value at time 0, because netlist runs start from random state
  initial begin
    errors = 0;
    core_cycle = 0;
    checks_on = 0;
    clk_core = 0;
    hclk = 0;
    rst_core_n = 1;
    hresetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    initialise_hits();
    initialise_stubs();
    initialise_ahb();
    registers = new();
    board = new();
    core_resets = 0;
    votes_sent = 0;
    doublets_sent = 0;
    fired_sent = 0;
    clear_expectations();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.13;
    random = new(seed);
    watchdog_ns = 2.0e6;

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #3.1;
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "drift": run_drift();
      "stall": run_stall();
      "scrub": run_scrub();
      "directed": run_directed();
      "reset_core": run_reset_core();
      "reset_bus": run_reset_bus();
      "reset_both": run_reset_both();
      "ahb": run_ahb();
      "groups": run_groups();
      "edges": run_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
