// ===========================================================================
// khe_stash.sv : visited-set stash for unplaced IDs
// ===========================================================================

module khe_stash #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic [63:0] probe_id,
  output logic        hit,

  input  logic        write_valid,
  input  logic [63:0] write_id,
  output logic        full
);

  logic [DEPTH-1:0] entry_valid;
  logic [63:0]      entry_id [DEPTH];

  // ---------------------------------------------------------------------------
  // Write to the first free entry
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] write_select;

  always_comb begin
    logic found;
    found = 1'b0;
    write_select = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!found && !entry_valid[entry]) begin
        write_select[entry] = write_valid;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | write_select;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    khe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] stored_id;

    always_ff @(posedge entry_clk) begin
      stored_id <= write_id;
    end

    assign entry_id[entry] = stored_id;
  end

  assign full = &entry_valid;

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  always_comb begin
    hit = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      hit = hit | (entry_valid[entry] && (entry_id[entry] == probe_id));
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Assertion guard
  // Any state is legal until a reset has been held for eight cycles, longer
  // than the random start of the reset pipeline can fake, so the checks wait
  // for that. Synthesis drops these registers, which nothing reads.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  a_no_write_when_full : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    write_valid |-> !full);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_write_check
    a_write_id_not_stashed : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (write_valid && entry_valid[entry]) |-> (entry_id[entry] != write_id));
  end

  for (genvar first = 0; first < DEPTH; first++) begin : g_pair_first
    for (genvar second = first + 1; second < DEPTH; second++) begin : g_pair_second
      a_one_entry_per_id : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !(entry_valid[first] && entry_valid[second]
          && (entry_id[first] == entry_id[second])));
    end
  end

endmodule
