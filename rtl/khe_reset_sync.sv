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
  assign reset_n_out = scan_mode ? reset_n_in : sync_stage2;

endmodule
