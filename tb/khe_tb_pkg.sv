// ===========================================================================
// khe_tb_pkg.sv : testbench records, hashes and ID construction
// ===========================================================================

package khe_tb_pkg;

  import khe_hash_pkg::*;

  // =========================================================================
  // Records
  // =========================================================================

  typedef struct packed {
    logic [7:0]  tag;
    logic [47:0] timestamp;
    logic [7:0]  edge_type;
    logic [63:0] id;
  } edge_record_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [63:0] id;
  } vertex_record_t;

  typedef struct packed {
    logic        enable;
    logic [47:0] high;
    logic [47:0] low;
  } window_t;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONFIG       = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_PRED_LOW_LO  = 12'h010;
  localparam logic [11:0] REG_PRED_LOW_HI  = 12'h014;
  localparam logic [11:0] REG_PRED_HIGH_LO = 12'h018;
  localparam logic [11:0] REG_PRED_HIGH_HI = 12'h01C;
  localparam logic [11:0] REG_CTRL         = 12'h100;
  localparam logic [11:0] REG_STATUS       = 12'h104;
  localparam logic [11:0] REG_PRED_WRITE   = 12'h108;
  localparam logic [11:0] REG_OVERFLOW     = 12'h10C;
  localparam logic [11:0] REG_OVERFLOW_ID  = 12'h110;
  localparam logic [11:0] REG_COUNT        = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4B48_4501;

  localparam int CTRL_START          = 8;
  localparam int CTRL_CLEAR_COUNTERS = 9;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_RUNNING   = 1;
  localparam int STATUS_BUSY      = 2;
  localparam int STATUS_OVERFLOW  = 3;

  localparam int COUNT_ACCEPTED     = 0;
  localparam int COUNT_TAG_DROPPED  = 1;
  localparam int COUNT_FILTERED     = 2;
  localparam int COUNT_DUPLICATE    = 3;
  localparam int COUNT_NEW          = 4;
  localparam int COUNT_KICKS        = 5;
  localparam int COUNT_STASH        = 6;
  localparam int COUNT_OVERFLOWS    = 7;
  localparam int COUNT_INGRESS_STALL = 8;
  localparam int COUNTERS           = 9;

  localparam int SLICE_CAPACITY = 1024;
  localparam int LANE_DEPTH     = 16;
  localparam int MERGE_DEPTH    = 4;
  localparam int STASH_DEPTH    = 8;
  localparam int MAX_KICKS      = 4;

  // =========================================================================
  // Hashes and ID construction
  // =========================================================================

  localparam int HASH_ROWS = 28;

  // Static methods, so that the simulator builds each once instead of
  // expanding it at every call
  class hash_model;

    // The 28 hash rows are linearly independent, so every row has a dual
    // vector that flips that hash bit alone. A random ID corrected by these
    // vectors lands on any chosen slice hash and buckets.
    static logic [63:0] dual_vector [HASH_ROWS];

    static function logic [63:0] row(int index);
      if (index < 12) begin
        return SLICE_HASH_ROWS[index];
      end
      if (index < 20) begin
        return H1_ROWS[index - 12];
      end
      return H2_ROWS[index - 20];
    endfunction

    static function logic [HASH_ROWS-1:0] hash_bits(logic [63:0] id);
      logic [HASH_ROWS-1:0] value;
      for (int index = 0; index < HASH_ROWS; index++) begin
        value[index] = ^(id & row(index));
      end
      return value;
    endfunction

    static function logic [11:0] slice_hash(logic [63:0] id);
      logic [HASH_ROWS-1:0] value;
      value = hash_bits(id);
      return value[11:0];
    endfunction

    static function logic [7:0] bucket_h1(logic [63:0] id);
      logic [HASH_ROWS-1:0] value;
      value = hash_bits(id);
      return value[19:12];
    endfunction

    static function logic [7:0] bucket_h2(logic [63:0] id);
      logic [HASH_ROWS-1:0] value;
      value = hash_bits(id);
      return value[27:20];
    endfunction

    static function int slice_of(logic [63:0] id, int num_slices);
      return int'((32'(slice_hash(id)) * num_slices) >> 12);
    endfunction

    static function void build_dual_vectors();
      logic [63:0] reduced [HASH_ROWS];
      logic [HASH_ROWS-1:0] combination [HASH_ROWS];
      int pivot [HASH_ROWS];
      int rank;
      rank = 0;
      for (int index = 0; index < HASH_ROWS; index++) begin
        reduced[index] = row(index);
        combination[index] = '0;
        combination[index][index] = 1'b1;
      end
      for (int column = 0; column < 64 && rank < HASH_ROWS; column++) begin
        int found;
        found = -1;
        for (int index = rank; index < HASH_ROWS; index++) begin
          if (found < 0 && reduced[index][column]) begin
            found = index;
          end
        end
        if (found >= 0) begin
          logic [63:0] swap_row;
          logic [HASH_ROWS-1:0] swap_combination;
          swap_row = reduced[found];
          reduced[found] = reduced[rank];
          reduced[rank] = swap_row;
          swap_combination = combination[found];
          combination[found] = combination[rank];
          combination[rank] = swap_combination;
          for (int index = 0; index < HASH_ROWS; index++) begin
            if (index != rank && reduced[index][column]) begin
              reduced[index] ^= reduced[rank];
              combination[index] ^= combination[rank];
            end
          end
          pivot[rank] = column;
          rank++;
        end
      end
      for (int dual = 0; dual < HASH_ROWS; dual++) begin
        dual_vector[dual] = '0;
        for (int index = 0; index < rank; index++) begin
          dual_vector[dual][pivot[index]] = combination[index][dual];
        end
      end
    endfunction

    // Bits of target named by mask are forced, the rest stay random
    static function logic [63:0] solve_id(logic [63:0] seed_id, logic [HASH_ROWS-1:0] mask,
                                          logic [HASH_ROWS-1:0] target);
      logic [63:0] id;
      logic [HASH_ROWS-1:0] current;
      id = seed_id;
      current = hash_bits(id);
      for (int index = 0; index < HASH_ROWS; index++) begin
        if (mask[index] && current[index] != target[index]) begin
          id ^= dual_vector[index];
        end
      end
      return id;
    endfunction

    // Slice hash values that map to the slice start at base and run for span
    static function logic [11:0] slice_hash_base(int slice, int num_slices);
      return 12'((slice * 4096 + num_slices - 1) / num_slices);
    endfunction

    static function int slice_hash_span(int slice, int num_slices);
      return ((slice + 1) * 4096 + num_slices - 1) / num_slices - (slice * 4096 + num_slices - 1) / num_slices;
    endfunction

  endclass

  // =========================================================================
  // Bucket fill
  // =========================================================================

  localparam int TABLE_A = 0;
  localparam int TABLE_B = 1;

  // Slots in use per bucket, for inserts that find a free slot. The free
  // slot comes from the bucket with more free slots, table A on a tie.
  class bucket_model;

    static int fill [8][2][256];

    static function void clear();
      for (int slice = 0; slice < 8; slice++) begin
        for (int table_index = 0; table_index < 2; table_index++) begin
          for (int address = 0; address < 256; address++) begin
            fill[slice][table_index][address] = 0;
          end
        end
      end
    endfunction

    // Table of the insert, or -1 when both buckets are full
    static function int place(int slice, logic [7:0] h1, logic [7:0] h2);
      int free_a;
      int free_b;
      free_a = 2 - fill[slice][TABLE_A][h1];
      free_b = 2 - fill[slice][TABLE_B][h2];
      if (free_a == 0 && free_b == 0) begin
        return -1;
      end
      if (free_b > free_a) begin
        fill[slice][TABLE_B][h2]++;
        return TABLE_B;
      end
      fill[slice][TABLE_A][h1]++;
      return TABLE_A;
    endfunction

  endclass

  // =========================================================================
  // Record functions
  // =========================================================================

  class record_model;

    static function edge_record_t make_edge(logic [63:0] id, int edge_type, logic [47:0] timestamp,
                                            logic [7:0] tag);
      edge_record_t record;
      record.id = id;
      record.edge_type = 8'(edge_type);
      record.timestamp = timestamp;
      record.tag = tag;
      return record;
    endfunction

    static function string edge_text(edge_record_t record);
      return $sformatf("id %016h type %0d ts %012h tag %02h", record.id, record.edge_type,
                       record.timestamp, record.tag);
    endfunction

    static function bit window_pass(window_t window, logic [47:0] timestamp);
      return window.enable && window.low <= timestamp && timestamp <= window.high;
    endfunction

  endclass

endpackage
