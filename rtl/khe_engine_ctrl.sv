// ===========================================================================
// khe_engine_ctrl.sv : engine state, query start and drain
// ===========================================================================

module khe_engine_ctrl #(
  parameter int NUM_SLICES = 8,
  localparam int LANES     = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [NUM_SLICES-1:0] slice_init_done,
  input  logic [NUM_SLICES-1:0] slice_idle,
  input  logic [LANES-1:0]      ingress_empty,
  input  logic                  credits_full,
  input  logic                  merge_empty,

  input  logic                  start,
  input  logic [7:0]            start_tag,

  output logic                  init_done,
  output logic                  running,
  output logic                  running_next,
  output logic                  busy,
  output logic [7:0]            active_tag,
  output logic                  clear_slices
);

  // Cycles from the clear pulse until BUSY falls. They cover the clear's
  // way to the slices and the return of their cleared status.
  localparam int CLEAR_CYCLES = 16;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    DRAIN,
    CLEAR,
    RUN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       slices_ready;
  logic       slices_idle;
  logic       drained;
  logic [3:0] clear_count;
  logic [7:0] pending_tag;

  // Drain condition
  // Every term is registered once, in its own unit or here for the
  // slices, so that all of them describe the same cycle. Their AND is
  // registered again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready <= 1'b0;
      slices_idle  <= 1'b0;
      drained      <= 1'b0;
    end else begin
      slices_ready <= &slice_init_done;
      slices_idle  <= &slice_idle;
      drained      <= slices_idle && (&ingress_empty) && credits_full && merge_empty;
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    if (state == INIT && slices_ready) begin
      state_next = IDLE;
    end
    if ((state == IDLE || state == RUN) && start) begin
      state_next = DRAIN;
    end
    if (state == DRAIN && drained) begin
      state_next = CLEAR;
    end
    if (state == CLEAR && clear_count == '0) begin
      state_next = RUN;
    end
  end

  // State and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= INIT;
      clear_count  <= '0;
      clear_slices <= 1'b0;
      pending_tag  <= '0;
      active_tag   <= '0;
    end else begin
      state        <= state_next;
      clear_slices <= (state == DRAIN) && drained;
      if (state == DRAIN) begin
        clear_count <= 4'(CLEAR_CYCLES - 1);
      end else if (clear_count != '0) begin
        clear_count <= clear_count - 1'b1;
      end
      if (start) begin
        pending_tag <= start_tag;
      end
      if (state == CLEAR && clear_count == '0) begin
        active_tag <= pending_tag;
      end
    end
  end

  assign init_done    = (state != INIT);
  assign running      = (state == RUN);
  assign running_next = (state_next == RUN);
  assign busy         = (state == DRAIN) || (state == CLEAR);

endmodule
