// ===========================================================================
// khe_counters.sv : 48-bit event counters of the engine
// ===========================================================================

module khe_counters #(
  parameter int NUM_SLICES = 8,
  localparam int LANES     = 4,
  localparam int COUNTERS  = 9,
  localparam int STEP_BITS = $clog2(NUM_SLICES + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,

  input  logic [LANES-1:0]           accept_event,
  input  logic [LANES-1:0]           tag_drop_event,
  input  logic [LANES-1:0]           stall_event,
  input  logic [NUM_SLICES*6-1:0]    slice_event,

  output logic [COUNTERS*48-1:0]     counter_value
);

  // Counter numbers
  localparam int ACCEPTED      = 0;
  localparam int TAG_DROPPED   = 1;
  localparam int SLICE_FIRST   = 2;
  localparam int INGRESS_STALL = 8;

  // Split of each total. A carry out of the low part reaches the high
  // part one cycle later.
  localparam int LOW_BITS  = 12;
  localparam int HIGH_BITS = 48 - LOW_BITS;

  logic [STEP_BITS-1:0] step [COUNTERS];
  logic [STEP_BITS-1:0] step_next [COUNTERS];
  logic [LOW_BITS:0]    low_sum [COUNTERS];
  logic [LOW_BITS-1:0]  low [COUNTERS];
  logic [COUNTERS-1:0]  carry;
  logic [HIGH_BITS-1:0] high [COUNTERS];
  logic [LOW_BITS-1:0]  low_late [COUNTERS];

  // Event sums
  // Each cycle's events are summed into a small step register first, so
  // the 48-bit adders only see a registered operand.
  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      step_next[counter] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      step_next[ACCEPTED]    = step_next[ACCEPTED] + STEP_BITS'(accept_event[lane]);
      step_next[TAG_DROPPED] = step_next[TAG_DROPPED] + STEP_BITS'(tag_drop_event[lane]);
    end
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        step_next[SLICE_FIRST + bit_index] = step_next[SLICE_FIRST + bit_index]
                                           + STEP_BITS'(slice_event[slice*6 + bit_index]);
      end
    end
    step_next[INGRESS_STALL] = STEP_BITS'(|stall_event);
  end

  // Low sums
  // The carry is a packed vector taken from a named sum, because tools
  // number the elements of a one-bit unpacked array written through a
  // concatenation differently.
  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      low_sum[counter] = {1'b0, low[counter]} + (LOW_BITS + 1)'(step[counter]);
    end
  end

  // Step and total registers
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (!rst_n || clear) begin
        step[counter]     <= '0;
        low[counter]      <= '0;
        carry[counter]    <= 1'b0;
        high[counter]     <= '0;
        low_late[counter] <= '0;
      end else begin
        step[counter]     <= step_next[counter];
        carry[counter]    <= low_sum[counter][LOW_BITS];
        low[counter]      <= low_sum[counter][LOW_BITS-1:0];
        high[counter]     <= high[counter] + HIGH_BITS'(carry[counter]);
        low_late[counter] <= low[counter];
      end
    end
  end

  // Read value
  // The high part already holds the carry that the low part gave a cycle
  // ago, so it is paired with the low part of that cycle. The value read is
  // the total one cycle earlier.
  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counter_value[counter*48 +: 48] = {high[counter], low_late[counter]};
    end
  end

endmodule
