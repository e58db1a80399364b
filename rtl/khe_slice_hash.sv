// ===========================================================================
// khe_slice_hash.sv : 12-bit slice hash of a vertex ID
// ===========================================================================

module khe_slice_hash
  import khe_hash_pkg::*;
#(
  parameter int LOW_ROW = 0
) (
  input  logic [63:0] id,
  output logic [11:0] slice_hash
);

  // Each bit is the parity of four kept parities, one for each 16-bit quarter
  // of the ID. Synthesis reorders a flat parity of some 32 bits freely, which
  // the RTL equivalence check cannot prove within its budget. The kept
  // quarters give both sides the same nets. Rows below LOW_ROW read 0 and
  // are not built, because their kept quarters would stay in the netlist
  // unread.
  (* keep *) logic [11:LOW_ROW][3:0] row_quarter;

  always_comb begin
    slice_hash = '0;
    for (int row = LOW_ROW; row < 12; row++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        row_quarter[row][quarter] = ^(id[16*quarter +: 16] & SLICE_HASH_ROWS[row][16*quarter +: 16]);
      end
      slice_hash[row] = ^row_quarter[row];
    end
  end

endmodule
