// ===========================================================================
// over.v : netlist with two SLVT cells out of seven
// ===========================================================================

module khe_slice (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire valid_n;
  wire valid_q;
  wire valid_d;
  wire out_n;
  wire out_d;
  wire out_q;

  INVx1_ASAP7_75t_SL u_valid_inv (.A(in_valid), .Y(valid_n));
  INVx2_ASAP7_75t_L u_valid_buf (.A(valid_n), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L u_valid_q (.CLK(clk), .D(valid_d), .QN(valid_q));
  INVx1_ASAP7_75t_SL u_out_inv (.A(valid_q), .Y(out_n));
  INVx1_ASAP7_75t_R u_out_buf (.A(out_n),
    .Y(out_d));
  DFFHQNx1_ASAP7_75t_R u_out_q (.CLK(clk), .D(out_d), .QN(out_q));
  BUFx2_ASAP7_75t_L u_out_drive (.A(out_q), .Y(out_valid));
endmodule
