// ===========================================================================
// slice.v : slice netlist of three scan flops on two chains
// ===========================================================================

module khe_slice (clk, rst_n, scan_en, scan_in, scan_out, in_valid, in_type, out_valid);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input in_valid;
  input in_type;
  output out_valid;
  wire count_0;
  wire count_0_d;
  wire count_1_d;
  wire pass_d;
  wire reset_stage_0;
  wire reset_q;

  INVx1_ASAP7_75t_R \u_queue.count_inv (.A(count_0), .Y(count_1_d));
  SDFHx1_ASAP7_75t_R \u_queue.count_q[0]$_SDFF_PP0_  (.CLK(clk), .D(count_0_d), .SE(scan_en), .SI(scan_in[0]),
    .QN(count_0));
  SDFHx1_ASAP7_75t_R \u_queue.count_q[1]$_SDFF_PP0_  (.CLK(clk), .D(count_1_d), .SE(scan_en), .SI(count_0),
    .QN(scan_out[0]));
  SDFLx1_ASAP7_75t_L \u_filter.pass_q (.CLK(clk), .D(pass_d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  NAND2xp33_ASAP7_75t_R \u_filter.pass_nand (.A(in_valid), .B(in_type), .Y(pass_d));
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.stage_0 (.CLK(clk), .D(rst_n), .QN(reset_stage_0));
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.stage_1 (.CLK(clk), .D(reset_stage_0), .QN(reset_q));
  AND2x2_ASAP7_75t_R u_out_and (.A(scan_out[1]), .B(reset_q), .Y(out_valid));
  TIELOx1_ASAP7_75t_R u_tie (.L(count_0_d));
endmodule
