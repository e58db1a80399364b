// ===========================================================================
// khe_write_buffer.sv : queued visited-set SRAM writes
// ===========================================================================

module khe_write_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        insert_valid,
  input  logic [1:0]  insert_bank,
  input  logic [7:0]  insert_address,
  input  logic [63:0] insert_id,

  input  logic        evict_valid,
  input  logic [1:0]  evict_bank,
  input  logic [7:0]  evict_address,

  input  logic [7:0]  probe_address_a,
  input  logic [7:0]  probe_address_b,
  input  logic [63:0] probe_id,
  input  logic [1:0]  probe_victim_bank [2],
  input  logic [7:0]  probe_victim_address [2],
  output logic [3:0]  slot_forward,
  output logic        id_hit,
  output logic [1:0]  victim_forward,
  output logic [63:0] victim_data [2],

  input  logic [3:0]  bank_busy,
  output logic [3:0]  drain_valid,
  output logic [7:0]  drain_address [4],
  output logic [63:0] drain_data [4],

  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [DEPTH-1:0] entry_valid;
  logic [1:0]       entry_bank    [DEPTH];
  logic [7:0]       entry_address [DEPTH];
  logic [63:0]      entry_id      [DEPTH];

  // ---------------------------------------------------------------------------
  // Merge of the insert register
  // ---------------------------------------------------------------------------

  // A write to a slot that is already queued replaces that entry. The buffer
  // never holds two writes to one slot.
  logic [DEPTH-1:0] replace;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] load;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      replace[entry] = insert_valid
                    && entry_valid[entry]
                    && (entry_bank[entry] == insert_bank)
                    && (entry_address[entry] == insert_address);
    end
  end

  always_comb begin
    logic found;
    found = |replace;
    allocate = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!found && !entry_valid[entry]) begin
        allocate[entry] = insert_valid;
        found = 1'b1;
      end
    end
  end

  assign load = replace | allocate;

  // ---------------------------------------------------------------------------
  // Drain, one entry per idle bank
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] drain_select [4];
  logic [DEPTH-1:0] drained;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found = 1'b0;
      drain_select[bank] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (!found && entry_valid[entry] && (entry_bank[entry] == 2'(bank))) begin
          drain_select[bank][entry] = 1'b1;
          found = 1'b1;
        end
      end
      drain_valid[bank] = found && !bank_busy[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      drain_address[bank] = '0;
      drain_data[bank] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (drain_select[bank][entry]) begin
          drain_address[bank] = drain_address[bank] | entry_address[entry];
          drain_data[bank] = drain_data[bank] | entry_id[entry];
        end
      end
    end
  end

  always_comb begin
    drained = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (drain_valid[bank]) begin
        drained = drained | drain_select[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Removal by a kick, which writes the slot directly
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] evicted;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      evicted[entry] = evict_valid
                    && entry_valid[entry]
                    && (entry_bank[entry] == evict_bank)
                    && (entry_address[entry] == evict_address);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= load | (entry_valid & ~drained & ~evicted);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    khe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]  stored_bank;
    logic [7:0]  stored_address;
    logic [63:0] stored_id;

    always_ff @(posedge entry_clk) begin
      stored_bank <= insert_bank;
      stored_address <= insert_address;
      stored_id <= insert_id;
    end

    assign entry_bank[entry] = stored_bank;
    assign entry_address[entry] = stored_address;
    assign entry_id[entry] = stored_id;
  end

  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + ($clog2(DEPTH+1))'(entry_valid[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding to the probe
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] slot_match [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        slot_match[bank][entry] = entry_valid[entry]
                               && (entry_bank[entry] == 2'(bank))
                               && (entry_address[entry] == (bank < 2 ? probe_address_a : probe_address_b));
      end
      slot_forward[bank] = |slot_match[bank];
    end
  end

  // A kick reads its bucket at its own address, so the victim slots are
  // matched apart from the lookup's slots
  logic [DEPTH-1:0] victim_match [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      victim_data[slot] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        victim_match[slot][entry] = entry_valid[entry]
                                 && (entry_bank[entry] == probe_victim_bank[slot])
                                 && (entry_address[entry] == probe_victim_address[slot]);
        if (victim_match[slot][entry]) begin
          victim_data[slot] = victim_data[slot] | entry_id[entry];
        end
      end
      victim_forward[slot] = |victim_match[slot];
    end
  end

  // Every queued ID is the current content of its slot. A match on the ID
  // alone is therefore a hit, whatever the slot.
  always_comb begin
    id_hit = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      id_hit = id_hit | (entry_valid[entry] && (entry_id[entry] == probe_id));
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

  for (genvar first = 0; first < DEPTH; first++) begin : g_pair_first
    for (genvar second = first + 1; second < DEPTH; second++) begin : g_pair_second
      a_one_entry_per_slot : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !(entry_valid[first] && entry_valid[second]
          && (entry_bank[first] == entry_bank[second])
          && (entry_address[first] == entry_address[second])));

      a_one_entry_per_id : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        !(entry_valid[first] && entry_valid[second]
          && (entry_id[first] == entry_id[second])));
    end
  end

  a_room_for_insert : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    insert_valid |-> (|load));

  a_evict_not_replaced : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(|(evicted & replace)));

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_insert_check
    a_insert_id_not_queued : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (insert_valid && entry_valid[entry] && !replace[entry]) |-> (entry_id[entry] != insert_id));
  end

endmodule
