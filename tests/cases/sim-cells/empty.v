// ===========================================================================
// empty.v : slice netlist without cells
// ===========================================================================

module khe_slice (clk, out_valid);
  input clk;
  output out_valid;

  assign out_valid = 1'b0;
endmodule
