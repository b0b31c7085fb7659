// Stub fire decision of one bank
module tsb_fire_rule (
  input  logic [3:0] old_mask,
  input  logic [3:0] new_mask,
  output logic       fire
);

  logic [2:0] old_planes;
  logic [2:0] new_planes;

  always_comb begin
    old_planes = 3'd0;
    new_planes = 3'd0;
    for (int plane = 0; plane < 4; plane++) begin
      old_planes = old_planes + {2'd0, old_mask[plane]};
      new_planes = new_planes + {2'd0, new_mask[plane]};
    end
  end

  // base rule, a jump from two planes to four fires too
  assign fire = (new_planes >= 3'd3) && (old_planes < 3'd3);

endmodule
