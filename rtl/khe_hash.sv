// ===========================================================================
// khe_hash.sv : cuckoo table hashes h1 and h2
// ===========================================================================

module khe_hash
  import khe_hash_pkg::*;
(
  input  logic [63:0] id,
  output logic [7:0]  h1,
  output logic [7:0]  h2
);

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      h1[row] = ^(id & H1_ROWS[row]);
      h2[row] = ^(id & H2_ROWS[row]);
    end
  end

endmodule
