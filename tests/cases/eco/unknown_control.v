// Stand-in for the block whose CONTROL bit 0 comes from a register without reset
module oviedo_tsb (clk_core, rst_core_n, hclk, hresetn, hit0_valid, hit0_data, hit0_ready, hit1_valid, hit1_data,
  hit1_ready, hit2_valid, hit2_data, hit2_ready, hit3_valid, hit3_data, hit3_ready, stub_valid, stub_data, stub_ready,
  hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata, scan_en, test_mode, scan_in, scan_out);
  input clk_core, rst_core_n, hclk, hresetn;
  input hit0_valid, hit1_valid, hit2_valid, hit3_valid;
  input [23:0] hit0_data, hit1_data, hit2_data, hit3_data;
  output hit0_ready, hit1_ready, hit2_ready, hit3_ready;
  output stub_valid;
  output [31:0] stub_data;
  input stub_ready;
  input hsel, hwrite, hready;
  input [11:0] haddr;
  input [1:0] htrans;
  input [2:0] hsize;
  input [31:0] hwdata;
  output hreadyout, hresp;
  output [31:0] hrdata;
  input scan_en, test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire four_planes;
  wire high;
  wire low;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_1 ready_0 (.A(rst_core_n), .X(hit0_ready));
  sg13g2_buf_1 ready_1 (.A(rst_core_n), .X(hit1_ready));
  sg13g2_buf_1 ready_2 (.A(rst_core_n), .X(hit2_ready));
  sg13g2_buf_1 ready_3 (.A(rst_core_n), .X(hit3_ready));
  sg13g2_buf_1 bus_ready (.A(high), .X(hreadyout));
  sg13g2_buf_1 bus_error (.A(low), .X(hresp));
  sg13g2_buf_1 stub_out (.A(low), .X(stub_valid));

  // STATUS (0x008) reads 1, CONTROL (0x004) reads the register
  sg13g2_dfrbp_1 four_planes_reg (.CLK(clk_core), .D(four_planes), .RESET_B(high), .Q(four_planes), .Q_N());
  sg13g2_mux2_1 read_bit0 (.A0(high), .A1(four_planes), .S(haddr[2]), .X(hrdata[0]));
  assign hrdata[31:1] = 31'd0;
  assign stub_data = 32'd0;
  assign scan_out = 8'd0;
endmodule
