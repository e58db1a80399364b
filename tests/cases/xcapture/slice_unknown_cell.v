// ===========================================================================
// slice_unknown_cell.v : slice netlist with a buffer the Liberty lacks
// ===========================================================================

module khe_slice (clk, scan_en, scan_in, addr, out_hit, out_valid);
  input clk;
  input scan_en;
  input scan_in;
  input [7:0] addr;
  output out_hit;
  output out_valid;
  wire [63:0] rd_data;
  wire [63:0] wr_data;
  wire match_n;
  wire match_d;
  wire gated_clk;
  wire match_q;
  wire hit_q;
  wire valid_q;

  assign wr_data = 64'b0;
  assign out_valid = valid_q;

  fakeram_256x64 \u_visited_set.g_bank[0].u_sram.u_ram  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr),
    .wd_in(wr_data), .rd_out(rd_data));
  INVx1_ASAP7_75t_R \u_visited_set.match_inv  (.A(rd_data[0]), .Y(match_n));
  AND2x2_ASAP7_75t_R \u_visited_set.match_and  (.A(match_n), .B(rd_data[1]), .Y(match_d));
  SDFHx1_ASAP7_75t_R \u_visited_set.match_q$_DFF_P_  (.CLK(clk), .D(match_d), .SE(scan_en), .SI(scan_in),
    .QN(match_q));
  DFFHQNx1_ASAP7_75t_R \u_visited_set.hit_q[0]$_DFF_P_  (.CLK(clk), .D(rd_data[2]), .QN(hit_q));
  ICGx1_ASAP7_75t_R \u_frontier_fifo.u_gate.u_icg  (.CLK(clk), .ENA(rd_data[3]), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_frontier_fifo.valid_q$_DFF_P_  (.CLK(gated_clk), .D(match_q), .SE(scan_en), .SI(rd_data[4]),
    .QN(valid_q));
  BUFx2_ASAP7_75t_R u_out_hit_buf (.A(rd_data[5]), .Y(out_hit));
endmodule
