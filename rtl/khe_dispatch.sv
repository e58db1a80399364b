// ===========================================================================
// khe_dispatch.sv : credit check and dispatch of lane heads
// ===========================================================================

module khe_dispatch #(
  parameter int NUM_SLICES = 8,
  parameter int LANE_DEPTH = 12,
  localparam int LANES      = 4,
  localparam int SLICE_BITS = $clog2(NUM_SLICES)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [LANES-1:0]                 head_valid,
  output logic [LANES-1:0]                 head_ready,
  input  logic [LANES*120-1:0]             head_data,
  input  logic [LANES*SLICE_BITS-1:0]      head_slice,

  input  logic [NUM_SLICES*LANES-1:0]      credit_return,

  output logic [NUM_SLICES*LANES-1:0]      out_mask,
  output logic [LANES*120-1:0]             out_data,
  output logic                             credits_full
);

  localparam int COUNT_WIDTH = $clog2(LANE_DEPTH + 1);

  logic [COUNT_WIDTH-1:0]      credit [LANES][NUM_SLICES];
  logic [NUM_SLICES*LANES-1:0] take;
  logic                        all_full;

  // Credit check
  // A lane head leaves when its slice holds a credit for that lane. The
  // lanes do not wait for each other, so one slice can take four edges in
  // a cycle.
  always_comb begin
    head_ready = '0;
    take       = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (head_valid[lane] && head_slice[lane*SLICE_BITS +: SLICE_BITS] == SLICE_BITS'(slice)
            && credit[lane][slice] != '0) begin
          head_ready[lane]          = 1'b1;
          take[slice*LANES + lane]  = 1'b1;
        end
      end
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (!rst_n) begin
          credit[lane][slice] <= COUNT_WIDTH'(LANE_DEPTH);
        end else if (take[slice*LANES + lane] && !credit_return[slice*LANES + lane]) begin
          credit[lane][slice] <= credit[lane][slice] - 1'b1;
        end else if (credit_return[slice*LANES + lane] && !take[slice*LANES + lane]) begin
          credit[lane][slice] <= credit[lane][slice] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    all_full = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        all_full = all_full && (credit[lane][slice] == COUNT_WIDTH'(LANE_DEPTH));
      end
    end
  end

  // Dispatch register
  // The data is loaded every cycle and qualified by the mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_mask     <= '0;
      credits_full <= 1'b0;
    end else begin
      out_mask     <= take;
      credits_full <= all_full;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= head_data;
  end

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

  // A credit returned to a full counter means a lost dispatch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_check_slice
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        !(credit_return[slice*LANES + lane] && credit[lane][slice] == COUNT_WIDTH'(LANE_DEPTH)))
        else $error("dispatch credit overflow");
    end
  end

endmodule
