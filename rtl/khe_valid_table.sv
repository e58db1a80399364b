// ===========================================================================
// khe_valid_table.sv : visited-set slot valid bits
// ===========================================================================

module khe_valid_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       set_valid,
  input  logic [1:0] set_bank,
  input  logic [7:0] set_address,

  input  logic [7:0] read_address_a,
  input  logic [7:0] read_address_b,
  output logic [3:0] read_valid,

  input  logic       check_table,
  input  logic [7:0] check_address [2],
  output logic [1:0] check_valid [2]
);

  logic [255:0] slot_valid [4];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [255:0] set_mask;

    always_comb begin
      set_mask = '0;
      set_mask[set_address] = set_valid && (set_bank == 2'(bank));
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        slot_valid[bank] <= '0;
      end else begin
        slot_valid[bank] <= slot_valid[bank] | set_mask;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  assign read_valid[0] = slot_valid[0][read_address_a];
  assign read_valid[1] = slot_valid[1][read_address_a];
  assign read_valid[2] = slot_valid[2][read_address_b];
  assign read_valid[3] = slot_valid[3][read_address_b];

  // ---------------------------------------------------------------------------
  // Kick buckets
  // ---------------------------------------------------------------------------

  // Both slots of the two candidate buckets are read in one table. The
  // table select is made ahead of the address mux.
  logic [255:0] table_low;
  logic [255:0] table_high;

  assign table_low = check_table ? slot_valid[2] : slot_valid[0];
  assign table_high = check_table ? slot_valid[3] : slot_valid[1];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      check_valid[slot][0] = table_low[check_address[slot]];
      check_valid[slot][1] = table_high[check_address[slot]];
    end
  end

endmodule
