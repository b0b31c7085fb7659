// Test model of the two-port bank macro: random contents at start, scrambled data on a read that meets a write
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] memory [256];
  int          collisions;

  initial begin
    collisions = 0;
    for (int word = 0; word < 256; word++) begin
      memory[word] = 16'($urandom);
    end
  end

  // tie-off checks
  always @(posedge A_CLK) begin
    assert (A_WEN == 1'b0 && A_BM == 16'hFFFF && A_DLY && B_DLY && B_BM == 16'hFFFF && !B_REN);
    assert (!A_BIST_EN && !B_BIST_EN && (A_MEN == A_REN) && (B_MEN == B_WEN));
  end

  // one clock for both ports, as in the design
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      if (B_MEN && B_WEN && (B_ADDR == A_ADDR)) begin
        A_DOUT <= memory[A_ADDR] ^ 16'hA5C3 ^ B_DIN;
        collisions <= collisions + 1;
      end else begin
        A_DOUT <= memory[A_ADDR];
      end
    end
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= B_DIN;
    end
  end

  assign B_DOUT = 16'h0000;

  logic unused;
  assign unused = &{1'b0, A_DIN, B_CLK, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
                    A_BIST_BM, B_BIST_CLK, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};

endmodule
