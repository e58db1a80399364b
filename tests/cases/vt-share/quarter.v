// ===========================================================================
// quarter.v : netlist with SLVT at exactly a quarter of cells
// ===========================================================================

module khe_slice (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire valid_n;
  wire valid_q;
  wire valid_d;

  INVx1_ASAP7_75t_SL u_valid_inv (.A(in_valid), .Y(valid_n));
  INVx2_ASAP7_75t_L u_valid_buf (.A(valid_n), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L u_valid_q (.CLK(clk), .D(valid_d), .QN(valid_q));
  BUFx2_ASAP7_75t_R u_out_buf (.A(valid_q), .Y(out_valid));
  fakeram_256x64 u_sram (.clk(clk));
endmodule
