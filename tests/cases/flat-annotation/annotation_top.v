// ===========================================================================
// annotation_top.v : two registers around one block instance
// ===========================================================================

module annotation_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire launched;
  wire returned;

  DFFHQNx1_ASAP7_75t_R launch_register (.CLK(clk), .D(data_in), .QN(launched));
  annotation_block slice_0 (.clk(clk), .in_data(launched), .out_data(returned));
  DFFHQNx1_ASAP7_75t_R capture_register (.CLK(clk), .D(returned), .QN(data_out));
endmodule
