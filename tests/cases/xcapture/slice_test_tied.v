// ===========================================================================
// slice_test_tied.v : read data select tied to functional mode
// ===========================================================================

module khe_slice (clk, scan_mode, scan_en, scan_in, addr, test_data, out_valid);
  input clk;
  input scan_mode;
  input scan_en;
  input scan_in;
  input [7:0] addr;
  input [1:0] test_data;
  output out_valid;
  wire [63:0] rd_data;
  wire mode;
  wire mode_n;
  wire ram_n;
  wire test_n;
  wire read_0;
  wire read_1;
  wire hit_q;
  wire match_q;

  assign out_valid = hit_q;

  fakeram_256x64 \u_visited_set.g_bank[0].u_sram.u_ram  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr),
    .wd_in(64'b0), .rd_out(rd_data));

  // Select tied low
  TIELOx1_ASAP7_75t_R \u_visited_set.g_bank[0].u_sram.mode_tie  (.L(mode));
  INVx1_ASAP7_75t_R \u_visited_set.g_bank[0].u_sram.mode_inv  (.A(mode), .Y(mode_n));

  // Bit 0 as an AO22, bit 1 as two levels of NAND
  AO22x1_ASAP7_75t_R \u_visited_set.g_bank[0].u_sram.read_mux0  (.A1(rd_data[0]), .A2(mode_n), .B1(test_data[0]),
    .B2(mode), .Y(read_0));
  NAND2xp5_ASAP7_75t_R \u_visited_set.g_bank[0].u_sram.ram_nand1  (.A(rd_data[1]), .B(mode_n), .Y(ram_n));
  NAND2xp5_ASAP7_75t_R \u_visited_set.g_bank[0].u_sram.test_nand1  (.A(test_data[1]), .B(mode), .Y(test_n));
  NAND2xp5_ASAP7_75t_R \u_visited_set.g_bank[0].u_sram.read_nand1  (.A(ram_n), .B(test_n), .Y(read_1));

  DFFHQNx1_ASAP7_75t_R \u_visited_set.hit_q[0]$_DFF_P_  (.CLK(clk), .D(read_0), .QN(hit_q));
  SDFHx1_ASAP7_75t_R \u_visited_set.match_q$_DFF_P_  (.CLK(clk), .D(read_1), .SE(scan_en), .SI(scan_in),
    .QN(match_q));
endmodule
