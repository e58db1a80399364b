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
  input  logic [63:0] victim_id,

  input  logic [3:0]  slot_valid,
  input  logic        write_room,
  input  logic        stash_full,

  output logic        reading,
  output logic        writing,
  output logic        alt_table,
  output logic [7:0]  alt_address,
  output logic [1:0]  victim_bank,
  output logic [63:0] kick_id,

  output logic        place,
  output logic [1:0]  place_bank,
  output logic        evict,
  output logic        to_stash,
  output logic        drop,
  output logic        done,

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
  // Other bucket of the displaced ID
  // ---------------------------------------------------------------------------

  // The bucket address is hashed from the victim as it is captured and kept
  // in a register. The read cycle then starts from flops, as a lookup does.
  logic       next_table;
  logic [7:0] victim_h1;
  logic [7:0] victim_h2;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      victim_h1[row] = ^(victim_id & khe_hash_pkg::H1_ROWS[row]);
      victim_h2[row] = ^(victim_id & khe_hash_pkg::H2_ROWS[row]);
    end
  end

  assign next_table = (state == KICK_IDLE) ? start_table : alt_table;

  assign alt_table = ~kick_table;
  assign victim_bank = {alt_table, side};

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
      side <= 1'b0;
    end else if (state == KICK_IDLE) begin
      kick_table <= next_table;
      kick_count <= '0;
    end else if (evict) begin
      kick_table <= next_table;
      kick_count <= kick_count + 2'd1;
      side <= ~side;
    end
  end

  always_ff @(posedge clk) begin
    if (((state == KICK_IDLE) && capture) || evict) begin
      kick_id <= victim_id;
      alt_address <= next_table ? victim_h1 : victim_h2;
    end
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

  a_start_only_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> (state == KICK_IDLE));

  a_no_clear_in_chain : assert property (@(posedge clk) disable iff (!rst_n)
    clear |-> (state == KICK_IDLE));

endmodule
