// ===========================================================================
// khe_reset_sync.sv : two-flop reset synchronizer
// ===========================================================================

module khe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Both edges of the reset are synchronized, because the scan flops that
  // this reset clears have no asynchronous reset pin
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Test bypass
  // The select is built from kit cells so that scan_mode = 0 blocks the
  // raw reset at a controlling input. Synthesis otherwise writes the mux
  // as an OR-AND gate with a consensus term, through which the raw reset
  // still reaches the logic in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_n_in),
    .B1 (scan_mode_n),
    .B2 (sync_stage2),
    .Y  (reset_n_out)
  );

endmodule
