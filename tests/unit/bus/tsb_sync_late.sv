// Simulation stand-in for tsb_sync whose first stage may resolve one edge late
// A change at the input reaches the first stage on its first edge or, at random, on the next one, as a
// metastable flop would. The handshake must stay correct under either outcome at every synchronizer.
module tsb_sync #(
  parameter int   STAGES = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic              late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
      late <= 1'b0;
    end else if ((d != stage[0]) && !late && ($urandom_range(1) == 1)) begin
      stage <= {stage[STAGES-2:0], stage[0]};
      late <= 1'b1;
    end else begin
      stage <= {stage[STAGES-2:0], d};
      late <= 1'b0;
    end
  end

  assign q = stage[STAGES-1];

endmodule
