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

  output logic        other_table,
  output logic [7:0]  other_address [2],
  input  logic [1:0]  other_full,

  input  logic [3:0]  slot_valid,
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
  // bank. Their bucket addresses are kept in registers, so the read cycle
  // starts from flops, as a lookup does.
  logic       next_table;
  logic [7:0] candidate_h1 [2];
  logic [7:0] candidate_h2 [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < 8; row++) begin
        candidate_h1[slot][row] = ^(candidate_id[slot] & khe_hash_pkg::H1_ROWS[row]);
        candidate_h2[slot][row] = ^(candidate_id[slot] & khe_hash_pkg::H2_ROWS[row]);
      end
      other_address[slot] = next_table ? candidate_h1[slot] : candidate_h2[slot];
    end
  end

  assign next_table = (state == KICK_IDLE) ? start_table : alt_table;
  assign other_table = ~next_table;

  assign alt_table = ~kick_table;

  // ---------------------------------------------------------------------------
  // Decision in the write cycle
  // ---------------------------------------------------------------------------

  logic free_low;
  logic free_high;
  logic last_kick;

  assign free_low = ~slot_valid[{alt_table, 1'b0}];
  assign free_high = ~slot_valid[{alt_table, 1'b1}];
  assign last_kick = (kick_count == 2'(MAX_KICKS - 1));

  assign place_bank = {alt_table, ~free_low};
  assign place = writing && (free_low || free_high) && write_room;
  assign evict = writing && !free_low && !free_high && !last_kick;
  assign to_stash = writing && !free_low && !free_high && last_kick && !stash_full;
  assign drop = writing && !free_low && !free_high && last_kick && stash_full;
  assign done = place || to_stash || drop;

  // The occupant on the alternating side is evicted, unless its other bucket
  // is full and the other occupant's is not.
  logic victim_side;
  logic chosen;

  assign victim_side = (other_full[side] && !other_full[~side]) ? ~side : side;
  assign chosen = writing && victim_side;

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

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      side <= 1'b0;
    end else if (evict) begin
      side <= ~side;
    end
  end

  // Both candidates are held and the choice is registered beside them. This
  // keeps the 72-bit select out of the path from the SRAM read data. A second
  // copy of the choice selects the address alone, because the address starts
  // the next read cycle and must not wait for the select's buffer tree.
  logic        load;
  logic [63:0] held_id      [2];
  logic [7:0]  held_address [2];
  logic        held_choice;
  logic        held_address_choice;

  assign load = ((state == KICK_IDLE) && capture) || evict;

  always_ff @(posedge clk) begin
    if (load) begin
      held_id <= candidate_id;
      held_address <= other_address;
      held_choice <= chosen;
      held_address_choice <= chosen;
    end
  end

  assign kick_id = held_choice ? held_id[1] : held_id[0];
  assign alt_address = held_address_choice ? held_address[1] : held_address[0];

  // ---------------------------------------------------------------------------
  // Eviction write
  // ---------------------------------------------------------------------------

  // The victim is known late in the write cycle, so its slot is written in
  // the next cycle. That cycle reads the other table, and this table's
  // banks are free.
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
    write_bank <= {alt_table, victim_side};
    write_address <= alt_address;
    write_id <= kick_id;
  end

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
    write_valid |-> (reading && (write_bank[1] != alt_table)));

endmodule
