// ===========================================================================
// khe_slice_hash.sv : 12-bit slice hash of a vertex ID
// ===========================================================================

module khe_slice_hash
  import khe_hash_pkg::*;
(
  input  logic [63:0] id,
  output logic [11:0] slice_hash
);

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      slice_hash[row] = ^(id & SLICE_HASH_ROWS[row]);
    end
  end

endmodule
