// Cluster list of one plane: 32 crossing slots of eight clusters in one single-port macro
module tsb_cluster_list
  import tsb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_enable,
  input  logic [7:0] read_address,
  input  logic       write_enable,
  input  logic [7:0] write_address,
  input  cluster_t   write_data,
  output logic [18:0] read_position
);

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data_in;
  logic [31:0] memory_data_out;
  logic        read_issued;
  logic [12:0] unused_read_bits;

  // the read wins the port; the builder never writes in a read cycle
  assign memory_enable = read_enable || write_enable;
  assign memory_write = write_enable && !read_enable;
  assign memory_address = read_enable ? read_address : write_address;
  assign memory_data_in = {1'b0, write_data};

  RM_IHPSG13_1P_256x32_c2_bm_bist u_list_memory (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (memory_write),
    .A_REN      (read_enable),
    .A_ADDR     (memory_address),
    .A_DIN      (memory_data_in),
    .A_DLY      (1'b1),
    .A_DOUT     (memory_data_out),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // read register beside the macro; the loader needs only x and y
  assign unused_read_bits = {memory_data_out[31], memory_data_out[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_position <= memory_data_out[30:12];
    end
  end

endmodule
