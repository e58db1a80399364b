// ===========================================================================
// khe_kick_engine.sv : cuckoo eviction chain of the visited set
// ===========================================================================

module khe_kick_engine #(
  parameter int MAX_KICKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        capture,
  input  logic        start,
  input  logic        start_table,
  input  logic [63:0] candidate_id [2],

  output logic        check_table,
  output logic [7:0]  check_address [2],
  input  logic [1:0]  check_valid [2],

  input  logic        write_room,
  input  logic        stash_full,

  output logic        reading,
  output logic        writing,
  output logic        alt_table,
  output logic [7:0]  alt_address,
  output logic [63:0] kick_id,

  output logic        place,
  output logic [1:0]  place_bank,
  output logic        evict,
  output logic        to_stash,
  output logic        drop,
  output logic        done,

  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_id,

  output logic        overflow,
  output logic [63:0] overflow_id
);

  typedef enum logic [1:0] {
    KICK_IDLE  = 2'd0,
    KICK_READ  = 2'd1,
    KICK_WRITE = 2'd2
  } kick_state_t;

  kick_state_t state;
  logic        kick_table;
  logic [1:0]  kick_count;
  logic        side;

  assign reading = (state == KICK_READ);
  assign writing = (state == KICK_WRITE);

  // ---------------------------------------------------------------------------
  // Other buckets of the candidates
  // ---------------------------------------------------------------------------

  // Candidate 0 is the first victim when a chain starts, and the occupant of
  // the low bank in a write cycle. Candidate 1 is the occupant of the high
  // bank. Only the hash follows the SRAM read data in this cycle. The victim
  // is chosen in the next read cycle, from the registered addresses.
  logic       next_table;
  logic [7:0] candidate_h1 [2];
  logic [7:0] candidate_h2 [2];
  logic [7:0] other_address [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_candidate_hash
    khe_hash u_hash (
      .id (candidate_id[slot]),
      .h1 (candidate_h1[slot]),
      .h2 (candidate_h2[slot])
    );
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      other_address[slot] = next_table ? candidate_h1[slot] : candidate_h2[slot];
    end
  end

  assign next_table = (state == KICK_IDLE) ? start_table : alt_table;

  assign alt_table = ~kick_table;

  logic        load;
  logic [63:0] held_id      [2];
  logic [7:0]  held_address [2];

  assign load = ((state == KICK_IDLE) && capture) || evict;

  always_ff @(posedge clk) begin
    if (load) begin
      held_id <= candidate_id;
      held_address <= other_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Victim choice in the read cycle
  // ---------------------------------------------------------------------------

  // The held addresses lie in the table that this cycle reads, and no valid
  // bit of that table is set between the write cycle and this one. The
  // choice therefore sees the same buckets as in the write cycle.
  logic [1:0] check_full;
  logic       victim_side;
  logic       choice;
  logic       held_choice;

  assign check_table = alt_table;
  assign check_address = held_address;

  assign check_full[0] = &check_valid[0];
  assign check_full[1] = &check_valid[1];

  // The occupant on the alternating side is evicted, unless its other bucket
  // is full and the other occupant's is not
  assign victim_side = (check_full[side] && !check_full[~side]) ? ~side : side;

  // Only the read after an eviction chooses. The first read of a chain takes
  // the rotating bank's occupant, and a repeated read keeps its choice.
  assign choice = write_valid ? victim_side : held_choice;

  assign alt_address = choice ? held_address[1] : held_address[0];

  always_ff @(posedge clk) begin
    if ((state == KICK_IDLE) && capture) begin
      held_choice <= 1'b0;
    end else if (reading) begin
      held_choice <= choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      side <= 1'b0;
    end else if (reading && write_valid) begin
      side <= ~side;
    end
  end

  assign kick_id = held_choice ? held_id[1] : held_id[0];

  // ---------------------------------------------------------------------------
  // Decision in the write cycle
  // ---------------------------------------------------------------------------

  logic [1:0] bucket_valid;
  logic       free_low;
  logic       free_high;
  logic       last_kick;

  always_ff @(posedge clk) begin
    if (reading) begin
      bucket_valid <= check_valid[choice];
    end
  end

  assign free_low = ~bucket_valid[0];
  assign free_high = ~bucket_valid[1];
  assign last_kick = (kick_count == 2'(MAX_KICKS - 1));

  assign place_bank = {alt_table, ~free_low};
  assign place = writing && (free_low || free_high) && write_room;
  assign evict = writing && !free_low && !free_high && !last_kick;
  assign to_stash = writing && !free_low && !free_high && last_kick && !stash_full;
  assign drop = writing && !free_low && !free_high && last_kick && stash_full;
  assign done = place || to_stash || drop;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // A placement that finds the write buffer full reads the bucket again,
  // which leaves the banks to the drain for a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= KICK_IDLE;
    end else begin
      case (state)
        KICK_IDLE: begin
          if (start) begin
            state <= KICK_READ;
          end
        end
        KICK_READ: begin
          state <= KICK_WRITE;
        end
        default: begin
          state <= done ? KICK_IDLE : KICK_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kick_table <= 1'b0;
      kick_count <= '0;
    end else if (state == KICK_IDLE) begin
      kick_table <= next_table;
      kick_count <= '0;
    end else if (evict) begin
      kick_table <= next_table;
      kick_count <= kick_count + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction write
  // ---------------------------------------------------------------------------

  // The slot is written in the next read cycle, which reads the other table.
  // Its bank follows the choice made in that cycle, and the table is the one
  // that the evicted ID left.
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= evict;
    end
  end

  khe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (evict),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= held_choice ? held_address[1] : held_address[0];
    write_id <= kick_id;
  end

  assign write_bank = {kick_table, choice};

  // ---------------------------------------------------------------------------
  // Overflow
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      overflow <= 1'b0;
    end else if (drop) begin
      overflow <= 1'b1;
    end
  end

  logic overflow_clk;

  khe_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (drop || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (!rst_n || clear) begin
      overflow_id <= '0;
    end else begin
      overflow_id <= kick_id;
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

  a_start_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    start |-> (state == KICK_IDLE));

  a_no_clear_in_chain : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    clear |-> (state == KICK_IDLE));

  a_write_in_read_cycle : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    write_valid |-> reading);

  a_choice_rule : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (reading && write_valid) |=> (held_choice
                                  ? (!$past(check_full[1]) || $past(check_full[0]))
                                  : (!$past(check_full[0]) || $past(check_full[1]))));

  a_choice_alternates : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (reading && write_valid && (check_full[0] == check_full[1])) |=> (held_choice == $past(side)));

endmodule
