// Oviedo-TSB slope-voting track stub builder
//
// The front end clusters the hits of the four planes and turns cluster pairs into votes, and the voter
// applies the votes to the bank memories and sends the stubs in crossing order. Both run on clk_core. The
// register file beside them is reached from the AHB-Lite slave in hclk through a toggle handshake.
module oviedo_tsb (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  // hit streams
  input  logic        hit0_valid,
  input  logic [23:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [23:0] hit1_data,
  output logic        hit1_ready,
  input  logic        hit2_valid,
  input  logic [23:0] hit2_data,
  output logic        hit2_ready,
  input  logic        hit3_valid,
  input  logic [23:0] hit3_data,
  output logic        hit3_ready,

  // stub stream
  output logic        stub_valid,
  output logic [31:0] stub_data,
  input  logic        stub_ready,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // scan, connected at scan insertion
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Each domain's reset also crosses to the other domain as data, through a synchronizer there.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic bus_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic clock_gate_test;

  logic [3:0]       hit_valid;
  logic [3:0][23:0] hit_data;
  logic [3:0]       hit_ready;
  logic             hold_hits;
  logic             control_hold_hits;
  logic [3:0]       cluster_drop;
  logic [3:0]       hit_drop;
  logic [3:0]       loader_snoop;
  logic [3:0]       loader_read;
  logic             clear_done;
  logic             crossing_done;

  logic [3:0][7:0]              threshold;
  tsb_pkg::pair_config_t [5:0]  pair_config;
  logic [7:0]                   lane_valid;
  tsb_pkg::lane_item_t [7:0]    lane_item;
  logic [7:0]                   lane_credit;

  logic        request_toggle;
  logic [6:0]  request_index;
  logic        request_write;
  logic [25:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] read_data;

  // resets and test controls
  tsb_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  tsb_reset_sync u_bus_reset_sync (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .test_mode(test_mode),
    .rst_out_n(bus_rst_n)
  );

  assign clock_gate_test = scan_en || test_mode;

  // the scan chains replace this tie at scan insertion, each gated by scan_en
  assign scan_out = 8'd0;

  // hit ports
  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];

  // hits wait for HOLD_HITS and for the bank clear after a core reset
  assign hold_hits = control_hold_hits || !clear_done;

  tsb_front u_front (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clock_gate_test(clock_gate_test),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .hold_hits      (hold_hits),
    .threshold      (threshold),
    .pair_config    (pair_config),
    .cluster_drop   (cluster_drop),
    .hit_drop       (hit_drop),
    .lane_valid     (lane_valid),
    .lane_item      (lane_item),
    .lane_credit    (lane_credit),
    .loader_snoop   (loader_snoop),
    .loader_read    (loader_read)
  );

  tsb_voter u_voter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clock_gate_test(clock_gate_test),
    .lane_valid     (lane_valid),
    .lane_item      (lane_item),
    .lane_credit    (lane_credit),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_ready     (stub_ready),
    .clear_done     (clear_done),
    .crossing_done  (crossing_done)
  );

  // registers
  tsb_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (bus_rst_n),
    .core_rst_n        (core_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .request_toggle    (request_toggle),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data         (read_data)
  );

  tsb_register_file u_register_file (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .bus_rst_n         (bus_rst_n),
    .request_toggle    (request_toggle),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data         (read_data),
    .cluster_drop      (cluster_drop),
    .hit_drop          (hit_drop),
    .cluster_snooped   (loader_snoop),
    .cluster_read      (loader_read),
    .stub_sent         (stub_valid && stub_ready),
    .crossing_done     (crossing_done),
    .clear_done        (clear_done),
    .control_hold_hits (control_hold_hits),
    .threshold         (threshold),
    .pair_config       (pair_config)
  );

endmodule
