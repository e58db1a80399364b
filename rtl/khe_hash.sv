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

  // Each bit is the parity of four kept parities, one for each 16-bit quarter
  // of the ID. Synthesis reorders a flat parity of some 32 bits freely, which
  // the RTL equivalence check cannot prove within its budget. The kept
  // quarters give both sides the same nets.
  (* keep *) logic [7:0][3:0] h1_quarter;
  (* keep *) logic [7:0][3:0] h2_quarter;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        h1_quarter[row][quarter] = ^(id[16*quarter +: 16] & H1_ROWS[row][16*quarter +: 16]);
        h2_quarter[row][quarter] = ^(id[16*quarter +: 16] & H2_ROWS[row][16*quarter +: 16]);
      end
      h1[row] = ^h1_quarter[row];
      h2[row] = ^h2_quarter[row];
    end
  end

endmodule
