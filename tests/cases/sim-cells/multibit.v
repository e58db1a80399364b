// ===========================================================================
// multibit.v : slice netlist with a two-bit LVT flop
// ===========================================================================

module khe_slice (clk, scan_en, scan_in, scan_out, in_valid, out_valid);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input in_valid;
  output out_valid;
  wire valid_n;
  wire valid_q;
  wire [63:0] rd_data;

  INVx1_ASAP7_75t_L \u_queue.valid_inv  (.A(in_valid), .Y(valid_n));
  SDFHx1_ASAP7_75t_SL \u_queue.valid_q$_DFF_P_  (.CLK(clk), .D(valid_n), .SE(scan_en), .SI(scan_in),
    .QN(valid_q));
  BUFx2_ASAP7_75t_R \u_queue.out_buf  (.A(valid_q), .Y(out_valid));
  DFFHQNV2Xx1_ASAP7_75t_L \u_reset_sync.stage_0  (.CLK(clk), .D0(valid_q), .D1(valid_n), .QN0(scan_out),
    .QN1());
  fakeram_256x64 \u_frontier_fifo.u_sram.u_ram  (.clk(clk), .ce_in(valid_q), .we_in(1'b0), .addr_in(8'b0),
    .wd_in(64'b0), .rd_out(rd_data));
endmodule
