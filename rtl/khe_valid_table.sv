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
  output logic [1:0] check_full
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
  // Full buckets
  // ---------------------------------------------------------------------------

  // The addresses are hashed from SRAM read data and arrive late, so the
  // table select and the AND of its two banks are made ahead of the mux.
  logic [255:0] bucket_full;

  assign bucket_full = check_table ? (slot_valid[2] & slot_valid[3]) : (slot_valid[0] & slot_valid[1]);

  assign check_full[0] = bucket_full[check_address[0]];
  assign check_full[1] = bucket_full[check_address[1]];

endmodule
