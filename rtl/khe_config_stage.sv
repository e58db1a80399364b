// ===========================================================================
// khe_config_stage.sv : mid-spine register of the slice configuration
// ===========================================================================

module khe_config_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_clear,
  input  logic        in_pred_valid,
  input  logic [7:0]  in_pred_addr,
  input  logic [96:0] in_pred_data,
  output logic        out_clear,
  output logic        out_pred_valid,
  output logic [7:0]  out_pred_addr,
  output logic [96:0] out_pred_data
);

  // Pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_clear      <= 1'b0;
      out_pred_valid <= 1'b0;
    end else begin
      out_clear      <= in_clear;
      out_pred_valid <= in_pred_valid;
    end
  end

  // Predicate entry
  khe_gated_register #(
    .WIDTH (105)
  ) u_pred_entry (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_pred_valid),
    .d       ({in_pred_data, in_pred_addr}),
    .q       ({out_pred_data, out_pred_addr})
  );

endmodule
