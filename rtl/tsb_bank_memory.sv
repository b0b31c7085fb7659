// Vote bank memory, 256 x 16 two-port macro with port A reading and port B writing
module tsb_bank_memory (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data
);

  logic [15:0] write_port_data_unused;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_bank_memory (
    .A_CLK      (clk),
    .A_MEN      (read_enable),
    .A_WEN      (1'b0),
    .A_REN      (read_enable),
    .A_ADDR     (read_addr),
    .A_DIN      (16'h0000),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       (16'hFFFF),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN (16'h0000),
    .A_BIST_BM  (16'h0000),
    .B_CLK      (clk),
    .B_MEN      (write_enable),
    .B_WEN      (write_enable),
    .B_REN      (1'b0),
    .B_ADDR     (write_addr),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (write_port_data_unused),
    .B_BM       (16'hFFFF),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN (16'h0000),
    .B_BIST_BM  (16'h0000)
  );

endmodule
