// ===========================================================================
// khe_egress_merge.sv : slice buffers merged onto two egress lanes
// ===========================================================================

module khe_egress_merge #(
  parameter int NUM_SLICES  = 8,
  parameter int MERGE_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               active_tag,

  input  logic [NUM_SLICES-1:0]    push_valid,
  input  logic [NUM_SLICES*64-1:0] push_data,
  output logic [NUM_SLICES-1:0]    out_credit,

  output logic [1:0]               egr_valid,
  input  logic [1:0]               egr_ready,
  output logic [143:0]             egr_data,

  output logic                     empty
);

  localparam int POINTER_BITS = (MERGE_DEPTH > 1) ? $clog2(MERGE_DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(MERGE_DEPTH + 1);

  logic [NUM_SLICES-1:0] stored;
  logic [63:0]           head [NUM_SLICES];
  logic [NUM_SLICES-1:0] request [2];
  logic [NUM_SLICES-1:0] grant [2];
  logic [NUM_SLICES-1:0] pick_up;
  logic [NUM_SLICES-1:0] pick_down;
  logic [NUM_SLICES-1:0] upper;
  logic [NUM_SLICES-1:0] upper_next;
  logic [1:0]            lane_ready;
  logic [1:0]            lane_valid;
  logic [63:0]           lane_id [2];
  logic [1:0]            skid_empty;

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

  // Slice buffers
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_buffer
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [63:0]             entry [MERGE_DEPTH];
    logic                    push;
    logic                    pop;

    assign push          = push_valid[slice];
    assign pop           = grant[0][slice] || grant[1][slice];
    assign stored[slice] = (count != '0);
    assign head[slice]   = entry[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_BITS'(MERGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_BITS'(MERGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        if (push && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push) begin
          count <= count - 1'b1;
        end
      end
    end

    for (genvar index = 0; index < MERGE_DEPTH; index++) begin : g_entry
      logic        entry_clk;
      logic [63:0] word;

      khe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == POINTER_BITS'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_data[slice*64 +: 64];
      end

      assign entry[index] = word;
    end

    // The slice sends only against a credit, so a push never meets a full buffer
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(push && !pop && count == COUNT_BITS'(MERGE_DEPTH)))
      else $error("merge buffer overflow");
  end

  assign out_credit = grant[0] | grant[1];

  // Lane arbiters
  // One round-robin pointer serves both lanes. Lane 0 takes the first slice
  // at or after the pointer, lane 1 the first one before it, searching
  // downwards. The two searches run side by side and meet only when a
  // single slice holds data, so two vertices leave whenever two slices
  // hold one.
  assign request[0] = stored & {NUM_SLICES{lane_ready[0]}};
  assign request[1] = stored & {NUM_SLICES{lane_ready[1]}};

  always_comb begin
    logic [NUM_SLICES-1:0] ahead;
    logic [NUM_SLICES-1:0] behind;
    logic                  seen_up;
    logic                  seen_down;

    ahead  = request[0] & upper;
    behind = request[1] & ~upper;
    pick_up   = '0;
    pick_down = '0;
    seen_up   = 1'b0;
    seen_down = 1'b0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if ((|ahead ? ahead[slice] : request[0][slice]) && !seen_up) begin
        pick_up[slice] = 1'b1;
        seen_up        = 1'b1;
      end
      if ((|behind ? behind[NUM_SLICES-1-slice] : request[1][NUM_SLICES-1-slice]) && !seen_down) begin
        pick_down[NUM_SLICES-1-slice] = 1'b1;
        seen_down                     = 1'b1;
      end
    end
  end

  assign grant[0] = pick_up;
  assign grant[1] = (pick_up == pick_down) ? '0 : pick_down;

  // Pointer, as a mask of the slices at or after it
  // It moves past the slice that lane 0 took, or onto the one that lane 1
  // took when lane 0 took none.
  always_comb begin
    logic [NUM_SLICES-1:0] after_up;
    logic [NUM_SLICES-1:0] after_down;

    after_up   = '0;
    after_down = '0;
    for (int slice = 1; slice < NUM_SLICES; slice++) begin
      after_up[slice]   = after_up[slice-1] | grant[0][slice-1];
      after_down[slice] = after_down[slice-1] | grant[1][slice-1];
    end
    if (|grant[0]) begin
      upper_next = grant[0][NUM_SLICES-1] ? '1 : after_up;
    end else begin
      upper_next = after_down | grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (|grant[0] || |grant[1]) begin
      upper <= upper_next;
    end
  end

  // Egress skid registers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_comb begin
      lane_id[lane] = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        lane_id[lane] = lane_id[lane] | (head[slice] & {64{grant[lane][slice]}});
      end
    end

    assign lane_valid[lane] = |grant[lane];

    khe_skid_buffer #(
      .WIDTH (72)
    ) u_skid (
      .clk       (clk),
      .rst_n     (port_rst_n),
      .open_next (1'b1),
      .in_valid  (lane_valid[lane]),
      .in_ready  (lane_ready[lane]),
      .in_data   ({active_tag, lane_id[lane]}),
      .out_valid (egr_valid[lane]),
      .out_ready (egr_ready[lane]),
      .out_data  (egr_data[lane*72 +: 72]),
      .empty     (skid_empty[lane])
    );
  end

  // Drain flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b0;
    end else begin
      empty <= !(|stored) && (&skid_empty);
    end
  end

endmodule
