// ===========================================================================
// khe_spine_stage.sv : register stage of the spine buses
// ===========================================================================

module khe_spine_stage #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH  = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data
  // Loaded every cycle and qualified by the valid bits downstream
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
