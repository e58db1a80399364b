// ===========================================================================
// khe_pred_filter.sv : per-type timestamp window filter
// ===========================================================================

module khe_pred_filter #(
  parameter int PAYLOAD_WIDTH = 80
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_valid,
  input  logic [7:0]               cfg_address,
  input  logic [96:0]              cfg_data,
  output logic                     init_done,
  input  logic                     scan_mode,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [7:0]               in_type,
  input  logic [47:0]              in_timestamp,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [PAYLOAD_WIDTH-1:0] out_payload,
  output logic                     filtered,
  output logic                     idle
);

  logic [7:0]               init_address;
  logic                     sram_enable;
  logic                     sram_write;
  logic [7:0]               sram_address;
  logic [127:0]             sram_write_data;
  logic [127:0]             sram_read_data;
  logic                     s1_valid;
  logic                     s1_fresh;
  logic                     s1_pass_held;
  logic [47:0]              s1_timestamp;
  logic [PAYLOAD_WIDTH-1:0] s1_payload;
  logic                     s1_free;
  logic                     s1_advance;
  logic                     window_match;
  logic                     pass;
  logic                     out_free;
  logic                     skid_valid;
  logic [PAYLOAD_WIDTH-1:0] skid_payload;

  // Table initialization
  // Every entry is written disabled after reset, because SRAM contents are
  // undefined at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 1'b1;
      init_done    <= (init_address == 8'hff);
    end
  end

  // Predicate SRAM port
  // An edge reads its entry in the cycle it moves from S0 to S1.
  assign sram_write      = !init_done || cfg_valid;
  assign sram_enable     = sram_write || (in_valid && in_ready);
  assign sram_address    = !init_done ? init_address : (cfg_valid ? cfg_address : in_type);
  assign sram_write_data = init_done ? {31'b0, cfg_data} : '0;

  khe_sram_256x128 u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Stage S1
  // A predicate write takes the SRAM for its cycle and holds S0 back. S1
  // waits only on the skid register, so neither the queue nor the SRAM pins
  // wait for the lookup stall in the same cycle.
  assign s1_free    = !s1_valid || s1_advance;
  assign in_ready   = init_done && !cfg_valid && s1_free;
  assign s1_advance = s1_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= in_valid && in_ready;
      if (in_valid && in_ready) begin
        s1_valid <= 1'b1;
      end else if (s1_advance) begin
        s1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      s1_timestamp <= in_timestamp;
      s1_payload   <= in_payload;
    end
  end

  // Stage S2 compare
  // Read data is valid only in the first cycle of an edge in S1, so the
  // result is held for an edge that has to wait there.
  assign window_match = sram_read_data[96] &&
                        (sram_read_data[47:0] <= s1_timestamp) &&
                        (s1_timestamp <= sram_read_data[95:48]);
  assign pass         = s1_fresh ? window_match : s1_pass_held;
  assign filtered     = s1_advance && !pass;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s1_pass_held <= pass;
    end
  end

  // S2 register and skid register
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || (s1_advance && pass);
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (s1_advance) begin
        skid_valid <= pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_payload <= skid_valid ? skid_payload : s1_payload;
    end
  end

  // The skid copy is taken on every S1 advance, so that its enable does not
  // wait for the lookup stall.
  always_ff @(posedge clk) begin
    if (s1_advance) begin
      skid_payload <= s1_payload;
    end
  end

  assign idle = !s1_valid && !out_valid && !skid_valid;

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

  // Writes come only after initialization
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(cfg_valid && !init_done))
    else $error("predicate write during initialization");

endmodule
