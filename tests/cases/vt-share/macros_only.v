// ===========================================================================
// macros_only.v : netlist of SRAMs and blocks without kit cells
// ===========================================================================

module khe_top (clk);
  input clk;

  khe_slice g_slice_0_u_slice (.clk(clk));
  fakeram_256x64 u_sram (.clk(clk));
endmodule
