// ===========================================================================
// khe_skid_buffer.sv : two-entry skid register with registered ready
// ===========================================================================

module khe_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             main_free;
  logic             skid_valid_next;

  assign push      = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign empty     = !out_valid && !skid_valid;

  // Occupancy
  // The skid entry fills only when the main entry is held, so ready can
  // come from a register and still lose no transfer.
  assign skid_valid_next = skid_valid ? !main_free : (push && !main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= open_next && !skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (push && !main_free) begin
      skid_data <= in_data;
    end
  end

endmodule
