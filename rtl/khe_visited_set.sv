// ===========================================================================
// khe_visited_set.sv : cuckoo visited set, stages S3 and S4
// ===========================================================================

module khe_visited_set #(
  parameter int WB_DEPTH    = 4,
  parameter int STASH_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_valid,
  input  logic [63:0] lookup_id,
  input  logic [7:0]  lookup_h1,
  input  logic [7:0]  lookup_h2,
  output logic        lookup_ready,

  input  logic        clear,

  output logic        push_valid,
  output logic [63:0] push_id,
  input  logic        push_ready,

  output logic        event_duplicate,
  output logic        event_new,
  output logic        event_kick,
  output logic        event_stash,
  output logic        event_overflow,

  output logic        idle,
  output logic        overflow,
  output logic [63:0] overflow_id,

  input  logic        scan_en,
  input  logic        scan_mode
);

  localparam int WB_COUNT_WIDTH = $clog2(WB_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // S3 and its skid entry
  logic        s3_valid;
  logic [63:0] s3_id;
  logic [7:0]  s3_h1;
  logic [7:0]  s3_h2;
  logic        skid_valid;
  logic [63:0] skid_id;
  logic [7:0]  skid_h1;
  logic [7:0]  skid_h2;
  logic        s3_advance;
  logic        s3_load;

  // Results of the probe, resolved by S4 or by the kick write cycle
  logic        s4_valid;
  logic [63:0] res_id;
  logic [7:0]  res_address_a;
  logic [7:0]  res_address_b;
  logic [3:0]  res_slot_valid;
  logic [3:0]  res_read;
  logic        res_id_hit;
  logic        res_stash_hit;
  logic        res_candidate_equal;
  logic [1:0]  res_candidate_address_equal;
  logic [1:0]  res_victim_bank [2];
  logic [1:0]  res_victim_forward;
  logic [63:0] res_victim_data [2];
  logic        candidate_stashed;

  // Insert register, merged into the write buffer in the next cycle
  logic        insert_valid;
  logic [1:0]  insert_bank;
  logic [7:0]  insert_address;
  logic [63:0] insert_id;

  logic [1:0]  insert_pointer;

  // Banks
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address    [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data  [4];
  logic [3:0]  bank_read;

  // Kick engine
  logic        kick_start;
  logic        kick_possible;
  logic        sram_hit;
  logic        kick_reading;
  logic        kick_writing;
  logic        kick_alt_table;
  logic [7:0]  kick_alt_address;
  logic [63:0] kick_id;
  logic        kick_place;
  logic [1:0]  kick_place_bank;
  logic        kick_evict;
  logic        kick_to_stash;
  logic        kick_drop;
  logic        kick_done;
  logic        kick_idle;
  logic        kick_check_table;
  logic [7:0]  kick_check_address [2];
  logic [1:0]  kick_check_valid [2];
  logic        kick_write_valid;
  logic [1:0]  kick_write_bank;
  logic [7:0]  kick_write_address;
  logic [63:0] kick_write_id;
  logic [63:0] victim_id;
  logic [63:0] candidate_victim [2];

  // Write buffer
  logic [3:0]                wb_slot_forward;
  logic                      wb_id_hit;
  logic [1:0]                wb_victim_forward;
  logic [63:0]               wb_victim_data [2];
  logic [3:0]                wb_drain_valid;
  logic [7:0]                wb_drain_address [4];
  logic [63:0]               wb_drain_data    [4];
  logic [WB_COUNT_WIDTH-1:0] wb_count;
  logic                      write_room;

  // Stash
  logic stash_hit;
  logic stash_full;

  // Push queue
  logic [63:0] push_entry [2];
  logic [1:0]  push_count;
  logic        push_read_pointer;
  logic        push_write_pointer;
  logic        push_room;

  // ---------------------------------------------------------------------------
  // S3 admission
  // ---------------------------------------------------------------------------

  // S3 advances only when S4 is certain to finish the edge in the next
  // cycle, because the SRAM read data lasts for that cycle alone. A kick that
  // S4 starts in this cycle is known late. It only holds the S3 register, and
  // an edge accepted in the same cycle waits in the skid entry.
  assign kick_idle = !kick_reading && !kick_writing;

  assign write_room = (32'(wb_count) + 32'(insert_valid) + 32'(s4_valid) + 32'(kick_place)) < WB_DEPTH;

  assign push_room = (32'(push_count) - 32'(push_valid) + 32'(s4_valid)) < 2;

  assign s3_advance = s3_valid
                   && (kick_idle || kick_done)
                   && write_room
                   && push_room;

  assign lookup_ready = !skid_valid && (!s3_valid || s3_advance);

  // The SRAM hit selects between two enables made from registers, so that
  // the wide S3 register waits for the compare alone
  logic s3_load_on_hit;
  logic s3_load_on_miss;

  assign s3_load_on_hit = !s3_valid || s3_advance;
  assign s3_load_on_miss = !s3_valid || (s3_advance && !kick_possible);
  assign s3_load = sram_hit ? s3_load_on_hit : s3_load_on_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (s3_load) begin
        s3_valid <= skid_valid || (lookup_valid && lookup_ready);
      end
      if (skid_valid) begin
        skid_valid <= !s3_load;
      end else begin
        skid_valid <= lookup_valid && lookup_ready && !s3_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_load) begin
      s3_id <= skid_valid ? skid_id : lookup_id;
      s3_h1 <= skid_valid ? skid_h1 : lookup_h1;
      s3_h2 <= skid_valid ? skid_h2 : lookup_h2;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && lookup_valid) begin
      skid_id <= lookup_id;
      skid_h1 <= lookup_h1;
      skid_h2 <= lookup_h2;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe: S3 lookup or kick read
  // ---------------------------------------------------------------------------

  logic [7:0]  probe_address_a;
  logic [7:0]  probe_address_b;
  logic [7:0]  probe_slot_address [4];
  logic [7:0]  lookup_slot_address [4];
  logic [3:0]  lookup_valid_flop;
  logic [3:0]  lookup_pending;
  logic [3:0]  lookup_slot_valid;
  logic [3:0]  lookup_forward;
  logic [3:0]  probe_bank_enable;
  logic [1:0]  probe_victim_bank [2];
  logic [7:0]  probe_victim_address [2];
  logic [1:0]  probe_victim_pending;
  logic [1:0]  probe_victim_forward;
  logic [63:0] probe_victim_data [2];
  logic        probe_id_hit;
  logic [63:0] candidate_id;
  logic        probe_candidate_equal;
  logic [1:0]  probe_candidate_address_equal;

  assign probe_address_a = kick_reading ? kick_alt_address : s3_h1;
  assign probe_address_b = kick_reading ? kick_alt_address : s3_h2;

  assign probe_slot_address[0] = probe_address_a;
  assign probe_slot_address[1] = probe_address_a;
  assign probe_slot_address[2] = probe_address_b;
  assign probe_slot_address[3] = probe_address_b;

  assign lookup_slot_address[0] = s3_h1;
  assign lookup_slot_address[1] = s3_h1;
  assign lookup_slot_address[2] = s3_h2;
  assign lookup_slot_address[3] = s3_h2;

  // The lookup's valid bits and forwarding use the S3 hashes alone. The
  // kick's address is chosen late in its read cycle, and only the SRAM
  // address, the victim forwarding and registers follow it.
  khe_valid_table u_valid_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .set_valid      (insert_valid),
    .set_bank       (insert_bank),
    .set_address    (insert_address),
    .read_address_a (s3_h1),
    .read_address_b (s3_h2),
    .read_valid     (lookup_valid_flop),
    .check_table    (kick_check_table),
    .check_address  (kick_check_address),
    .check_valid    (kick_check_valid)
  );

  // The insert register sets its valid bit at the end of this cycle and
  // counts as the newest copy of its slot already
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_pending[bank] = insert_valid
                          && (insert_bank == 2'(bank))
                          && (insert_address == lookup_slot_address[bank]);
      lookup_slot_valid[bank] = lookup_valid_flop[bank] || lookup_pending[bank];
      lookup_forward[bank] = lookup_pending[bank] || wb_slot_forward[bank];
      if (kick_reading) begin
        probe_bank_enable[bank] = (bank >= 2) == kick_alt_table;
      end else begin
        probe_bank_enable[bank] = s3_advance;
      end
    end
  end

  // A lookup reads a bank only for a valid slot whose newest copy is not
  // queued. A kick reads both banks of its bucket without that test.
  assign bank_read = kick_reading ? probe_bank_enable : (probe_bank_enable & lookup_slot_valid & ~lookup_forward);

  // A kick reads both slots of its bucket as victims. A lookup takes the
  // rotating bank and the next one, because an insert in S4 may advance the
  // pointer before this edge reaches S4.
  assign probe_victim_bank[0] = kick_reading ? {kick_alt_table, 1'b0} : insert_pointer;
  assign probe_victim_bank[1] = kick_reading ? {kick_alt_table, 1'b1} : insert_pointer + 2'd1;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      probe_victim_address[slot] = probe_victim_bank[slot][1] ? probe_address_b : probe_address_a;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      probe_victim_pending[slot] = insert_valid
                                && (insert_bank == probe_victim_bank[slot])
                                && (insert_address == probe_victim_address[slot]);
      probe_victim_forward[slot] = probe_victim_pending[slot] || wb_victim_forward[slot];
      probe_victim_data[slot] = probe_victim_pending[slot] ? insert_id : wb_victim_data[slot];
    end
  end

  assign probe_id_hit = (insert_valid && (insert_id == s3_id)) || wb_id_hit;

  // The candidate is the ID that enters the insert register or the stash at
  // the end of this cycle. The next S4 cannot see it in any other store.
  assign candidate_id = kick_done ? kick_id : res_id;
  assign probe_candidate_equal = (s3_id == candidate_id);
  assign probe_candidate_address_equal[0] = (s3_h1 == res_address_a);
  assign probe_candidate_address_equal[1] = (s3_h2 == res_address_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_advance && !kick_start;
    end
  end

  always_ff @(posedge clk) begin
    res_id <= s3_id;
    res_address_a <= probe_address_a;
    res_address_b <= probe_address_b;
    res_slot_valid <= lookup_slot_valid;
    res_read <= bank_read;
    res_id_hit <= probe_id_hit;
    res_stash_hit <= stash_hit;
    res_candidate_equal <= probe_candidate_equal;
    res_candidate_address_equal <= probe_candidate_address_equal;
    res_victim_bank <= probe_victim_bank;
    res_victim_forward <= probe_victim_forward;
    res_victim_data <= probe_victim_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_stashed <= 1'b0;
    end else begin
      candidate_stashed <= kick_to_stash;
    end
  end

  // ---------------------------------------------------------------------------
  // S4: compare and slot choice
  // ---------------------------------------------------------------------------

  // Everything but the four SRAM compares comes from registers. The path from
  // the SRAM output is one 64-bit compare and the hit OR.
  logic [3:0] last_insert;
  logic [3:0] occupied;
  logic       early_hit;
  logic [3:0] sram_equal;
  logic       hit;
  logic       miss;
  logic       all_occupied;
  logic [1:0] free_count_a;
  logic [1:0] free_count_b;
  logic       free_table;
  logic [1:0] free_bank;
  logic [1:0] choice_bank;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      last_insert[bank] = insert_valid
                       && (insert_bank == 2'(bank))
                       && res_candidate_address_equal[bank / 2];
    end
  end

  assign occupied = res_slot_valid | last_insert;
  assign all_occupied = &occupied;

  assign early_hit = res_id_hit
                  || res_stash_hit
                  || (res_candidate_equal && (insert_valid || candidate_stashed));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_equal[bank] = res_read[bank] && (bank_read_data[bank] == res_id);
    end
  end

  assign sram_hit = |sram_equal;
  assign hit = early_hit || sram_hit;
  assign miss = s4_valid && !hit;
  assign kick_possible = s4_valid && !early_hit && all_occupied;
  assign kick_start = kick_possible && !sram_hit;

  // Free slot from the bucket with more free slots, table A on a tie. The
  // low bit of the rotating pointer picks the bank inside the table.
  assign free_count_a = 2'(!occupied[0]) + 2'(!occupied[1]);
  assign free_count_b = 2'(!occupied[2]) + 2'(!occupied[3]);
  assign free_table = (free_count_b > free_count_a);
  assign free_bank = {free_table, insert_pointer[0] ^ occupied[{free_table, insert_pointer[0]}]};

  // With all four slots valid the rotating bank is the first victim
  assign choice_bank = all_occupied ? insert_pointer : free_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      insert_pointer <= '0;
    end else if (miss) begin
      insert_pointer <= insert_pointer + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Insert register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= miss || kick_place;
    end
  end

  always_ff @(posedge clk) begin
    if (kick_place) begin
      insert_bank <= kick_place_bank;
      insert_address <= kick_place_bank[1] ? res_address_b : res_address_a;
      insert_id <= kick_id;
    end else begin
      insert_bank <= choice_bank;
      insert_address <= choice_bank[1] ? res_address_b : res_address_a;
      insert_id <= res_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Kick engine
  // ---------------------------------------------------------------------------

  // Each victim is the newest copy of its slot: the insert register, a
  // queued write, or the SRAM word read by the probe. A chain's write cycle
  // offers both occupants of the bucket and the engine picks one.
  logic victim_slot;
  logic last_victim;

  assign victim_slot = (res_victim_bank[0] != insert_pointer);
  assign last_victim = last_insert[insert_pointer];

  always_comb begin
    if (last_victim) begin
      victim_id = insert_id;
    end else if (res_victim_forward[victim_slot]) begin
      victim_id = res_victim_data[victim_slot];
    end else begin
      victim_id = bank_read_data[insert_pointer];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (res_victim_forward[slot]) begin
        candidate_victim[slot] = res_victim_data[slot];
      end else begin
        candidate_victim[slot] = bank_read_data[res_victim_bank[slot]];
      end
    end
    if (!kick_writing) begin
      candidate_victim[0] = victim_id;
    end
  end

  khe_kick_engine u_kick_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .capture       (s4_valid && all_occupied),
    .start         (kick_start),
    .start_table   (insert_pointer[1]),
    .candidate_id  (candidate_victim),
    .check_table   (kick_check_table),
    .check_address (kick_check_address),
    .check_valid   (kick_check_valid),
    .write_room    ((32'(wb_count) + 32'(insert_valid)) < WB_DEPTH),
    .stash_full    (stash_full),
    .reading       (kick_reading),
    .writing       (kick_writing),
    .alt_table     (kick_alt_table),
    .alt_address   (kick_alt_address),
    .kick_id       (kick_id),
    .place         (kick_place),
    .place_bank    (kick_place_bank),
    .evict         (kick_evict),
    .to_stash      (kick_to_stash),
    .drop          (kick_drop),
    .done          (kick_done),
    .write_valid   (kick_write_valid),
    .write_bank    (kick_write_bank),
    .write_address (kick_write_address),
    .write_id      (kick_write_id),
    .overflow      (overflow),
    .overflow_id   (overflow_id)
  );

  // ---------------------------------------------------------------------------
  // Stash
  // ---------------------------------------------------------------------------

  khe_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .probe_id    (s3_id),
    .hit         (stash_hit),
    .write_valid (kick_to_stash),
    .write_id    (kick_id),
    .full        (stash_full)
  );

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  // The eviction write's bank is known late in its cycle, and its table
  // early. Both banks of that table take its address and data and neither
  // drains, so the late choice reaches only the enable and write pins.
  logic [3:0] kick_write;
  logic [3:0] kick_write_table;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      kick_write_table[bank] = kick_write_valid && (kick_write_bank[1] == (bank >= 2));
      kick_write[bank] = kick_write_valid && (kick_write_bank == 2'(bank));
    end
  end

  khe_write_buffer #(
    .DEPTH (WB_DEPTH)
  ) u_write_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .insert_valid         (insert_valid),
    .insert_bank          (insert_bank),
    .insert_address       (insert_address),
    .insert_id            (insert_id),
    .evict_valid          (kick_write_valid),
    .evict_bank           (kick_write_bank),
    .evict_address        (kick_write_address),
    .probe_address_a      (s3_h1),
    .probe_address_b      (s3_h2),
    .probe_id             (s3_id),
    .probe_victim_bank    (probe_victim_bank),
    .probe_victim_address (probe_victim_address),
    .slot_forward         (wb_slot_forward),
    .id_hit               (wb_id_hit),
    .victim_forward       (wb_victim_forward),
    .victim_data          (wb_victim_data),
    .bank_busy            (kick_write_table | bank_read),
    .drain_valid          (wb_drain_valid),
    .drain_address        (wb_drain_address),
    .drain_data           (wb_drain_data),
    .count                (wb_count)
  );

  // ---------------------------------------------------------------------------
  // Bank ports: kick, then lookup, then queued write
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      if (kick_write_table[bank]) begin
        bank_address[bank] = kick_write_address;
      end else if (bank_read[bank]) begin
        bank_address[bank] = probe_slot_address[bank];
      end else begin
        bank_address[bank] = wb_drain_address[bank];
      end
    end

    assign bank_enable[bank] = kick_write[bank] || bank_read[bank] || wb_drain_valid[bank];
    assign bank_write[bank] = kick_write[bank] || wb_drain_valid[bank];
    assign bank_write_data[bank] = kick_write_table[bank] ? kick_write_id : wb_drain_data[bank];

    khe_sram_256x64 u_sram (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Push queue to the frontier
  // ---------------------------------------------------------------------------

  // The entry is written whenever S4 holds an edge, because S3 admission
  // keeps it free. Only the count waits for the late miss.
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      push_entry[push_write_pointer] <= res_id;
    end
  end

  // The count is made for both outcomes ahead of the late miss
  logic [1:0] push_count_on_hit;
  logic [1:0] push_count_on_miss;

  assign push_count_on_hit = push_count - 2'(push_valid);
  assign push_count_on_miss = push_count_on_hit + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_count <= '0;
      push_read_pointer <= 1'b0;
      push_write_pointer <= 1'b0;
    end else begin
      push_count <= miss ? push_count_on_miss : push_count_on_hit;
      if (miss) begin
        push_write_pointer <= ~push_write_pointer;
      end
      if (push_valid) begin
        push_read_pointer <= ~push_read_pointer;
      end
    end
  end

  assign push_valid = (push_count != 2'd0) && push_ready;
  assign push_id = push_entry[push_read_pointer];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_duplicate <= 1'b0;
      event_new <= 1'b0;
      event_kick <= 1'b0;
      event_stash <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_duplicate <= s4_valid && hit;
      event_new <= miss;
      event_kick <= kick_start || kick_evict;
      event_stash <= kick_to_stash;
      event_overflow <= kick_drop;
    end
  end

  assign idle = !s3_valid
             && !skid_valid
             && !s4_valid
             && kick_idle
             && !insert_valid
             && (wb_count == '0)
             && (push_count == 2'd0)
             && !event_duplicate
             && !event_new
             && !event_kick
             && !event_stash
             && !event_overflow;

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

  a_push_only_when_ready : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    push_valid |-> push_ready);

  a_push_queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    push_count <= 2'd2);

  a_push_entry_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    s4_valid |-> (push_count < 2'd2));

  a_s4_not_in_chain : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    s4_valid |-> kick_idle);

  a_no_insert_during_kick_write : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    kick_writing |-> !insert_valid);

  a_no_insert_in_kick_bucket : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    kick_reading |-> !(insert_valid && (insert_bank[1] == kick_alt_table)));

  a_read_data_was_read : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (s4_valid || kick_writing) |-> (($past(bank_enable & ~bank_write) & res_read) == res_read));

  a_last_insert_not_read : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    s4_valid |-> !(|(last_insert & res_read)));

  a_victim_known : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    kick_start |-> (last_victim || res_victim_forward[victim_slot] || res_read[insert_pointer]));

  a_victim_pointer : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    s4_valid |-> ((insert_pointer == res_victim_bank[0]) || (insert_pointer == res_victim_bank[1])));

  for (genvar slot = 0; slot < 2; slot++) begin : g_occupant_check
    a_occupant_known : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      kick_writing |-> (res_victim_forward[slot] || res_read[res_victim_bank[slot]]));

    a_kick_id_not_queued : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      kick_writing |-> !(res_victim_forward[slot] && (res_victim_data[slot] == kick_id)));
  end

  a_no_clear_unless_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    clear |-> idle);

endmodule
