// ===========================================================================
// khe_reset_ctrl.sv : reset stages of both clock domains
// ===========================================================================

module khe_reset_ctrl #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hresetn,
  input  logic                  scan_mode,

  output logic                  core_port_reset_n,
  output logic                  core_reset_n,
  output logic [NUM_SLICES-1:0] slice_reset_n,

  output logic                  fabric_reset_n
);

  logic core_stage_a;

  // Core domain
  // Stage A clears the port flops first, and stage B resets the logic one
  // cycle later. The ports stay in reset while either stage is asserted,
  // so no port takes a transfer while the logic behind it is in reset.
  khe_reset_sync u_core_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_stage_a)
  );

  always_ff @(posedge clk) begin
    core_reset_n  <= core_stage_a;
    slice_reset_n <= {NUM_SLICES{core_reset_n}};
  end

  assign core_port_reset_n = core_stage_a && core_reset_n;

  // Fabric domain
  // The bus releases hresetn on an hclk edge, so the fabric registers take
  // it as a plain synchronous reset. A synchronizer here would keep the
  // slave in reset for two more cycles and drop a transfer that the master
  // starts in the first cycle after release.
  assign fabric_reset_n = hresetn;

endmodule
