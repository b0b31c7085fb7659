// Four-state check of the control outputs after reset, on a gate-level netlist
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF = 3.565;
  localparam real BUS_HALF = 12.5;
  localparam int CLEAR_CYCLES = 600;
  localparam int TRAFFIC_CYCLES = 400;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic [3:0] hit_valid = '0;
  logic [23:0] hit_data [4];
  logic [3:0] hit_ready;
  logic stub_valid;
  logic [31:0] stub_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [7:0] scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(BUS_HALF) hclk = ~hclk;

  initial begin
    for (int plane = 0; plane < 4; plane++) hit_data[plane] = '0;
  end

  oviedo_tsb dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hit0_valid(hit_valid[0]),
    .hit0_data (hit_data[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_data (hit_data[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_data (hit_data[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_data (hit_data[3]),
    .hit3_ready(hit_ready[3]),
    .stub_valid(stub_valid),
    .stub_data (stub_data),
    .stub_ready(1'b1),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // control outputs, sampled between edges once the resets are released
  bit checking = 1'b0;
  int unknown = 0;
  int stubs = 0;
  wire [14:0] control = {hreadyout, hresp, hit_ready, stub_valid, scan_out};
  always @(negedge clk_core or negedge hclk) begin
    if (checking && $isunknown(control)) begin
      if (unknown < 10) begin
        $display("FOURSTATE FAIL at %0.1f ns: hreadyout %b hresp %b hit_ready %b stub_valid %b scan_out %b",
                 $realtime, hreadyout, hresp, hit_ready, stub_valid, scan_out);
      end
      unknown++;
    end
  end
  always @(posedge clk_core) begin
    if (checking && stub_valid === 1'b1) stubs++;
  end

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    error = 1'b1;
    for (int wait_state = 0; wait_state < 40; wait_state++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        data = hrdata;
        error = hresp !== 1'b0;
        return;
      end
    end
  endtask

  // One pixel a crossing on every plane, on a straight line, then an empty trailer.
  task automatic send_plane(input int plane);
    logic [23:0] words [3];
    words[0] = {1'b1, 1'b0, 4'd9, 9'(100 + 4 * plane), 8'(60 + 2 * plane), 1'b0};
    words[1] = {1'b1, 1'b0, 4'd9, 9'(200 + 4 * plane), 8'(90 + 2 * plane), 1'b0};
    words[2] = {1'b1, 1'b1, 22'd0};
    foreach (words[index]) begin
      @(negedge clk_core);
      hit_valid[plane] = 1'b1;
      hit_data[plane] = words[index];
      do @(posedge clk_core); while (hit_ready[plane] !== 1'b1);
    end
    @(negedge clk_core);
    hit_valid[plane] = 1'b0;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] control_value;
    bit error;
    int waited;

    // Both resets for 20 bus cycles, above the specified 16.
    repeat (20) @(posedge hclk);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    waited = 0;
    while (hit_ready !== 4'hF && waited < CLEAR_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (hit_ready !== 4'hF) begin
      $display("FOURSTATE FAIL hit ready is %b %0d cycles after reset", hit_ready, waited);
      $finish;
    end
    $display("hit ports ready %0d core cycles after reset", waited);

    bus_read(12'h008, status, error);
    if (error || $isunknown(status) || status[0] !== 1'b1) begin
      $display("FOURSTATE FAIL STATUS read gives %h, error %0d", status, error);
      unknown++;
    end

    // CONTROL at its reset value, FOUR_PLANES included in the ECO revision
    bus_read(12'h004, control_value, error);
    $display("CONTROL reads %h after reset, error %0d", control_value, error);
    if (error || $isunknown(control_value) || control_value !== 32'h0000_0000) begin
      $display("FOURSTATE FAIL CONTROL read gives %h, error %0d", control_value, error);
      unknown++;
    end

    fork
      send_plane(0);
      send_plane(1);
      send_plane(2);
      send_plane(3);
    join
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);

    $display("%0d stub cycles; %0d unknown samples of the control outputs", stubs, unknown);
    if (unknown) $display("FOURSTATE FAIL");
    else $display("FOURSTATE PASS");
    $finish;
  end

endmodule
