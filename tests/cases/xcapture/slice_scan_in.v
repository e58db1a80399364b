// ===========================================================================
// slice_scan_in.v : read data on a scan input only
// ===========================================================================

module khe_slice (clk, scan_mode, scan_en, addr, in_valid, out_valid);
  input clk;
  input scan_mode;
  input scan_en;
  input [7:0] addr;
  input in_valid;
  output out_valid;
  wire [63:0] rd_data;
  wire scan_en_buf;
  wire chain;
  wire valid_q;

  assign out_valid = valid_q;

  fakeram_256x64 \u_frontier_fifo.u_sram.u_ram  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr),
    .wd_in(64'b0), .rd_out(rd_data));
  BUFx3_ASAP7_75t_R u_scan_en_buf (.A(scan_en), .Y(scan_en_buf));
  BUFx3_ASAP7_75t_R u_chain_buf (.A(rd_data[7]), .Y(chain));
  SDFHx1_ASAP7_75t_R \u_frontier_fifo.valid_q$_DFF_P_  (.CLK(clk), .D(in_valid), .SE(scan_en_buf), .SI(chain),
    .QN(valid_q));
endmodule
