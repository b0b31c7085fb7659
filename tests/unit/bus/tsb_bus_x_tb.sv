// Four-state check of the bus outputs and the register file outputs after reset (Icarus)
`timescale 1ns/1ps
module tsb_bus_x_tb;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  always #3.565 clk_core = !clk_core;
  always #12.5 hclk = !hclk;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic                        core_rst_n;
  logic                        bus_rst_n;
  logic                        request_toggle;
  logic [6:0]                  request_index;
  logic                        request_write;
  logic [25:0]                 request_wdata;
  logic                        acknowledge_toggle;
  logic [31:0]                 read_data;
  logic                        control_hold_hits;
  logic [3:0][7:0]             threshold;
  tsb_pkg::pair_config_t [5:0] pair_config;

  tsb_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  tsb_reset_sync u_bus_reset_sync (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .test_mode(1'b0),
    .rst_out_n(bus_rst_n)
  );

  tsb_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .rst_n             (bus_rst_n),
    .core_rst_n        (core_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hreadyout),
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
    .cluster_drop      (4'd0),
    .hit_drop          (4'd0),
    .cluster_snooped   (4'd0),
    .cluster_read      (4'd0),
    .stub_sent         (1'b0),
    .crossing_done     (1'b0),
    .clear_done        (1'b0),
    .control_hold_hits (control_hold_hits),
    .threshold         (threshold),
    .pair_config       (pair_config)
  );

  integer errors = 0;
  logic   judging = 1'b0;

  always @(posedge hclk) begin
    if (judging && ^{hreadyout, hresp, hrdata} === 1'bx) begin
      errors = errors + 1;
      $display("FAIL %0t: unknown on hreadyout %b hresp %b hrdata %h", $time, hreadyout, hresp, hrdata);
    end
  end

  always @(posedge clk_core) begin
    if (judging && ^{control_hold_hits, threshold, pair_config} === 1'bx) begin
      errors = errors + 1;
      $display("FAIL %0t: unknown on the register file outputs", $time);
    end
  end

  // one transfer, waiting for its response
  task automatic transfer(input [11:0] address, input write, input [2:0] size, input [31:0] data,
                          output response, output [31:0] rdata);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    response = hresp;
    rdata = hrdata;
  endtask

  logic        response;
  logic [31:0] rdata;

  initial begin
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #400;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    judging = 1'b1;
    repeat (4) @(posedge hclk);
    transfer(12'h000, 1'b0, 3'b010, 32'h0, response, rdata);
    if (response !== 1'b0 || rdata !== 32'h5453_4201) begin
      errors = errors + 1;
      $display("FAIL: ID read gave %b %h", response, rdata);
    end
    transfer(12'h110, 1'b1, 3'b010, 32'h0123_4567, response, rdata);
    transfer(12'h110, 1'b0, 3'b010, 32'h0, response, rdata);
    if (response !== 1'b0 || rdata !== 32'h0123_0167) begin
      errors = errors + 1;
      $display("FAIL: YWINDOW0 read gave %b %h", response, rdata);
    end
    transfer(12'h00C, 1'b0, 3'b010, 32'h0, response, rdata);
    if (response !== 1'b1) begin
      errors = errors + 1;
      $display("FAIL: unlisted read gave %b", response);
    end
    repeat (8) @(posedge hclk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
