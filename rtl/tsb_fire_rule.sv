// Stub fire decision of one bank for a group of votes to one bin
module tsb_fire_rule (
  input  logic [3:0] old_mask,
  input  logic [3:0] first_mask,
  input  logic [3:0] second_mask,
  input  logic [3:0] final_mask,
  output logic       fire,
  output logic [1:0] stub_votes
);

  logic old_full;
  logic first_full;
  logic final_full;

  assign old_full = enough_planes(old_mask);
  assign first_full = enough_planes(first_mask);
  assign final_full = enough_planes(final_mask);

  // The mask only grows, so a group fires exactly when one of its votes does. Under this rule a group that
  // does not fire on its first vote fires on its second, the first other mask.
  assign fire = final_full && !old_full;
  assign stub_votes = first_full ? 2'd1 : 2'd2;

  // base rule, a jump from two planes to four fires too
  function automatic logic enough_planes(input logic [3:0] mask);
    logic [2:0] planes;
    planes = 3'd0;
    for (int plane = 0; plane < 4; plane++) begin
      planes = planes + {2'd0, mask[plane]};
    end
    return planes >= 3'd3;
  endfunction

endmodule
