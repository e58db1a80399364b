// ===========================================================================
// khe_input_queue.sv : four lane FIFOs with round-robin read
// ===========================================================================

module khe_input_queue #(
  parameter int LANES = 4,
  parameter int WIDTH = 120,
  parameter int DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       push_valid,
  input  logic [LANES*WIDTH-1:0] push_data,
  output logic [LANES-1:0]       credit,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  input  logic                   out_ready,
  output logic                   idle
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0]     head_valid;
  logic [WIDTH-1:0]     head_data [LANES];
  logic [LANES-1:0]     lane_empty;
  logic [LANES-1:0]     grant;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] chosen_lane;
  logic                 load;
  logic [WIDTH-1:0]     selected_data;

  // Lane FIFOs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    khe_lane_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (push_valid[lane]),
      .push_data  (push_data[lane*WIDTH +: WIDTH]),
      .pop        (grant[lane]),
      .head_valid (head_valid[lane]),
      .head_data  (head_data[lane]),
      .empty      (lane_empty[lane])
    );
  end

  // Round-robin choice
  // The search starts at the lane after the last one served. The loop runs
  // from the farthest lane down, so the nearest requesting lane wins. The
  // lane index wraps in its own width, so LANES must be a power of two.
  always_comb begin
    logic [LANE_BITS-1:0] candidate;

    chosen_lane = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      candidate = last_lane + LANE_BITS'(offset);
      if (head_valid[candidate]) begin
        chosen_lane = candidate;
      end
    end
  end

  assign load  = (|head_valid) && (!out_valid || out_ready);
  assign grant = load ? (LANES'(1) << chosen_lane) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= LANE_BITS'(LANES - 1);
    end else if (load) begin
      last_lane <= chosen_lane;
    end
  end

  // Stage S0 register
  always_comb begin
    selected_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_data = selected_data | (head_data[lane] & {WIDTH{grant[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= selected_data;
    end
  end

  assign credit = grant;
  assign idle   = (&lane_empty) && !out_valid;

endmodule
