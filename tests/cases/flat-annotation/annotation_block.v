// ===========================================================================
// annotation_block.v : block of two cells for the path reading
// ===========================================================================

module annotation_block (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;

  wire stored;

  DFFHQNx1_ASAP7_75t_R block_register (.CLK(clk), .D(in_data), .QN(stored));
  INVx1_ASAP7_75t_R block_inverter (.A(stored), .Y(out_data));
endmodule
