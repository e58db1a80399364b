// ===========================================================================
// top.v : top netlist of two slices and three scan flops
// ===========================================================================

module khe_top (clk, hclk, scan_en, scan_in, scan_out);
  input clk;
  input hclk;
  input scan_en;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire scan_slice_out_0;
  wire scan_slice_out_1;
  wire scan_slice_out_2;
  wire scan_slice_out_3;
  wire credit_0;
  wire credit_1;
  wire hsel;

  khe_slice \g_slice[0].u_slice  (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1:0]),
    .scan_out({scan_slice_out_1, scan_slice_out_0}));
  khe_slice \g_slice[1].u_slice  (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[3:2]),
    .scan_out({scan_slice_out_3, scan_slice_out_2}));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit_q[0]  (.CLK(clk), .D(credit_1), .SE(scan_en), .SI(scan_slice_out_0),
    .QN(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(scan_slice_out_1), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit_q[1]  (.CLK(clk), .D(credit_0), .SE(scan_en), .SI(scan_slice_out_2),
    .QN(scan_out[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(scan_slice_out_3), .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_R \u_ahb.hsel_q  (.CLK(hclk), .D(hsel), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
endmodule
