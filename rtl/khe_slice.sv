// ===========================================================================
// khe_slice.sv : expansion slice, filter and visited set
// ===========================================================================

module khe_slice #(
  parameter int LANE_DEPTH  = khe_config_pkg::LANE_DEPTH,
  parameter int MERGE_DEPTH = khe_config_pkg::MERGE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [479:0] in_data,
  output logic [3:0]   in_credit,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic         out_credit,
  input  logic         cfg_clear,
  input  logic         cfg_pred_valid,
  input  logic [7:0]   cfg_pred_addr,
  input  logic [96:0]  cfg_pred_data,
  output logic [5:0]   stat_event,
  output logic         stat_idle,
  output logic         stat_init_done,
  output logic         stat_overflow,
  output logic [63:0]  stat_overflow_id,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int LANES       = 4;
  localparam int EDGE_WIDTH  = 120;
  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1);

  logic                   reset_n;
  logic [LANES-1:0]       in_valid_q;
  logic [479:0]           in_data_q;
  logic                   out_credit_q;
  logic                   cfg_clear_q;
  logic                   cfg_pred_valid_q;
  logic [7:0]             cfg_pred_addr_q;
  logic [96:0]            cfg_pred_data_q;
  logic                   cfg_clk;

  logic [LANES-1:0]       queue_credit;
  logic                   s0_valid;
  logic [EDGE_WIDTH-1:0]  s0_edge;
  logic                   s0_ready;
  logic                   queue_idle;
  logic [7:0]             s0_h1;
  logic [7:0]             s0_h2;

  logic                   init_done;
  logic                   lookup_valid;
  logic                   lookup_ready;
  logic [79:0]            lookup_payload;
  logic                   event_filtered;
  logic                   filter_idle;

  logic                   push_valid;
  logic [63:0]            push_id;
  logic                   push_ready;
  logic                   event_duplicate;
  logic                   event_new;
  logic                   event_kick;
  logic                   event_stash;
  logic                   event_overflow;
  logic                   visited_idle;

  logic                   frontier_valid;
  logic [63:0]            frontier_data;
  logic                   frontier_empty;
  logic [CREDIT_BITS-1:0] out_credits;
  logic                   out_ready;
  logic                   send;
  logic                   idle_now;

  // Slice reset
  // The reset from the top is registered once more, so that its tree inside
  // the slice has a full cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // =========================================================================
  // Input registers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q       <= '0;
      out_credit_q     <= 1'b0;
      cfg_clear_q      <= 1'b0;
      cfg_pred_valid_q <= 1'b0;
    end else begin
      in_valid_q       <= in_valid;
      out_credit_q     <= out_credit;
      cfg_clear_q      <= cfg_clear;
      cfg_pred_valid_q <= cfg_pred_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_in_data
    logic                  lane_clk;
    logic [EDGE_WIDTH-1:0] lane_data;

    khe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= in_data[lane*EDGE_WIDTH +: EDGE_WIDTH];
    end

    assign in_data_q[lane*EDGE_WIDTH +: EDGE_WIDTH] = lane_data;
  end

  khe_clock_gate u_cfg_clock_gate (
    .clk         (clk),
    .enable      (cfg_pred_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_pred_addr_q <= cfg_pred_addr;
    cfg_pred_data_q <= cfg_pred_data;
  end

  // =========================================================================
  // Stage S0: lane FIFOs and queue read
  // =========================================================================

  khe_input_queue #(
    .LANES (LANES),
    .WIDTH (EDGE_WIDTH),
    .DEPTH (LANE_DEPTH)
  ) u_input_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push_valid (in_valid_q),
    .push_data  (in_data_q),
    .credit     (queue_credit),
    .out_valid  (s0_valid),
    .out_data   (s0_edge),
    .out_ready  (s0_ready),
    .idle       (queue_idle)
  );

  // =========================================================================
  // Stages S1 and S2: hashes and predicate filter
  // =========================================================================

  khe_hash u_hash (
    .id (s0_edge[63:0]),
    .h1 (s0_h1),
    .h2 (s0_h2)
  );

  khe_pred_filter #(
    .PAYLOAD_WIDTH (80)
  ) u_pred_filter (
    .clk          (clk),
    .rst_n        (reset_n),
    .cfg_valid    (cfg_pred_valid_q),
    .cfg_address  (cfg_pred_addr_q),
    .cfg_data     (cfg_pred_data_q),
    .init_done    (init_done),
    .scan_mode    (scan_mode),
    .in_valid     (s0_valid),
    .in_ready     (s0_ready),
    .in_type      (s0_edge[71:64]),
    .in_timestamp (s0_edge[119:72]),
    .in_payload   ({s0_h2, s0_h1, s0_edge[63:0]}),
    .out_valid    (lookup_valid),
    .out_ready    (lookup_ready),
    .out_payload  (lookup_payload),
    .filtered     (event_filtered),
    .idle         (filter_idle)
  );

  // =========================================================================
  // Stages S3 and S4: visited set
  // =========================================================================

  khe_visited_set u_visited_set (
    .clk             (clk),
    .rst_n           (reset_n),
    .lookup_valid    (lookup_valid),
    .lookup_id       (lookup_payload[63:0]),
    .lookup_h1       (lookup_payload[71:64]),
    .lookup_h2       (lookup_payload[79:72]),
    .lookup_ready    (lookup_ready),
    .clear           (cfg_clear_q),
    .push_valid      (push_valid),
    .push_id         (push_id),
    .push_ready      (push_ready),
    .event_duplicate (event_duplicate),
    .event_new       (event_new),
    .event_kick      (event_kick),
    .event_stash     (event_stash),
    .event_overflow  (event_overflow),
    .idle            (visited_idle),
    .overflow        (stat_overflow),
    .overflow_id     (stat_overflow_id),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  // =========================================================================
  // Frontier FIFO and output
  // =========================================================================

  khe_frontier_fifo u_frontier_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .push_valid (push_valid),
    .push_data  (push_id),
    .push_ready (push_ready),
    .out_valid  (frontier_valid),
    .out_data   (frontier_data),
    .out_ready  (out_ready),
    .empty      (frontier_empty),
    .scan_mode  (scan_mode)
  );

  // Merge buffer credits
  assign out_ready = (out_credits != '0);
  assign send      = frontier_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_credits <= CREDIT_BITS'(MERGE_DEPTH);
    end else if (send && !out_credit_q) begin
      out_credits <= out_credits - 1'b1;
    end else if (out_credit_q && !send) begin
      out_credits <= out_credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= frontier_data;
    end
  end

  // =========================================================================
  // Status
  // =========================================================================

  // Idle is taken from the state of the cycle whose queue reads load
  // in_credit, so the top sees both at the same time.
  assign idle_now = (in_valid_q == '0) &&
                    queue_idle &&
                    filter_idle &&
                    visited_idle &&
                    frontier_empty &&
                    !out_valid &&
                    (out_credits == CREDIT_BITS'(MERGE_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit  <= '0;
      stat_event <= '0;
      stat_idle  <= 1'b0;
    end else begin
      in_credit  <= queue_credit;
      stat_event <= {event_overflow, event_stash, event_kick, event_new, event_duplicate, event_filtered};
      stat_idle  <= idle_now;
    end
  end

  assign stat_init_done = init_done;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Assertion guard
  // Any state is legal until a reset has been held for eight cycles, longer
  // than the random start of the reset pipeline can fake, so the checks wait
  // for that. Synthesis drops these registers, which nothing reads.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  // Out credits never exceed the merge buffer depth
  assert property (@(posedge clk) disable iff (!reset_n || !checks_armed) !(out_credit_q && !send && out_credits == CREDIT_BITS'(MERGE_DEPTH)))
    else $error("out credit returned with all credits held");

endmodule
