// Behavioural model of the kit clock gate for our own simulations
// The sign-off bench brings its own kit models, so this file is not in the design's file list.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
