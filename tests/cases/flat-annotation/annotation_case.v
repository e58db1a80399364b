// ===========================================================================
// annotation_case.v : four cells for the parasitic annotation check
// ===========================================================================

module annotation_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire data_buffered;
  wire data_registered;
  wire spare_inverted;

  BUFx2_ASAP7_75t_R input_buffer (.A(data_in), .Y(data_buffered));
  DFFHQNx1_ASAP7_75t_R capture_register (.CLK(clk), .D(data_buffered), .QN(data_registered));
  INVx1_ASAP7_75t_R output_inverter (.A(data_registered), .Y(data_out));

  // Drives nothing, so it has no wire and no parasitics
  INVx1_ASAP7_75t_R spare_inverter (.A(data_registered), .Y(spare_inverted));
endmodule
