// ===========================================================================
// 6_final.v : top whose slices are not khe_slice
// ===========================================================================

module khe_top (clk, ing_valid, egr_valid);
  input clk;
  input ing_valid;
  output egr_valid;

  wire lane_valid;
  wire new_valid_0;
  wire new_valid_1;

  DFFHQNx1_ASAP7_75t_R \u_ingress.valid_q_reg  (.CLK(clk), .D(ing_valid), .QN(lane_valid));
  khe_slice_abstract \u_slices[0].u_slice  (.clk(clk), .in_valid(lane_valid), .out_valid(new_valid_0));
  khe_slice_abstract \u_slices[1].u_slice  (.clk(clk), .in_valid(lane_valid), .out_valid(new_valid_1));
  OR2x2_ASAP7_75t_R \u_merge.any_valid  (.A(new_valid_0), .B(new_valid_1), .Y(egr_valid));
endmodule
