// ===========================================================================
// khe_core_regs.sv : core-domain register file
// ===========================================================================

module khe_core_regs #(
  parameter int NUM_SLICES = 8,
  localparam int COUNTERS  = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       command_valid,
  input  logic                       command_write,
  input  logic [9:0]                 command_address,
  input  logic [9:0]                 command_write_data,
  input  logic [95:0]                command_window,
  output logic                       result_error,
  output logic [31:0]                result_read_data,

  input  logic                       init_done,
  input  logic                       running,
  input  logic                       busy,
  input  logic [7:0]                 active_tag,
  output logic                       start,
  output logic [7:0]                 start_tag,
  output logic                       clear_counters,

  output logic                       pred_valid,
  output logic [7:0]                 pred_addr,
  output logic [96:0]                pred_data,

  input  logic [NUM_SLICES-1:0]      slice_overflow,
  input  logic [NUM_SLICES*64-1:0]   slice_overflow_id,
  input  logic [COUNTERS*48-1:0]     counter_value,
  output logic                       overflow_any
);

  // Word addresses
  localparam logic [9:0] CTRL        = 10'h040;
  localparam logic [9:0] STATUS      = 10'h041;
  localparam logic [9:0] PRED_WRITE  = 10'h042;
  localparam logic [9:0] OVERFLOW    = 10'h043;
  localparam logic [9:0] OVERFLOW_ID = 10'h044;
  localparam logic [9:0] COUNT       = 10'h080;

  logic        is_ctrl;
  logic        is_pred_write;
  logic        start_request;
  logic        start_refused;
  logic        pred_refused;
  logic [15:0] shadow [COUNTERS];
  logic [31:0] overflow_word;
  logic [31:0] count_word;

  // Commands
  // A START that comes before INIT_DONE or while BUSY is refused whole,
  // including the counter clear of the same write.
  assign is_ctrl       = command_write && command_address == CTRL;
  assign is_pred_write = command_write && command_address == PRED_WRITE;
  assign start_request = is_ctrl && command_write_data[8];
  assign start_refused = start_request && (!init_done || busy);
  assign pred_refused  = is_pred_write && !init_done;

  assign start          = command_valid && start_request && !start_refused;
  assign start_tag      = command_write_data[7:0];
  assign clear_counters = command_valid && is_ctrl && command_write_data[9] && !start_refused;
  assign result_error   = start_refused || pred_refused;

  // Predicate write
  // Address and data come straight from the command copy, which holds
  // still until the next command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= command_valid && is_pred_write && !pred_refused;
    end
  end

  assign pred_addr = command_write_data[7:0];
  assign pred_data = {command_write_data[8], command_window};

  // Overflow summary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_any <= 1'b0;
    end else begin
      overflow_any <= |slice_overflow;
    end
  end

  // Counter shadows
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_shadow
    khe_gated_register #(
      .WIDTH (16)
    ) u_shadow (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (command_valid && !command_write && command_address == COUNT + 10'(2 * counter)),
      .d       (counter_value[counter*48 + 32 +: 16]),
      .q       (shadow[counter])
    );
  end

  // Read multiplexer
  always_comb begin
    overflow_word = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (command_address == OVERFLOW_ID + 10'(2 * slice)) begin
        overflow_word = slice_overflow_id[slice*64 +: 32];
      end
      if (command_address == OVERFLOW_ID + 10'(2 * slice + 1)) begin
        overflow_word = slice_overflow_id[slice*64 + 32 +: 32];
      end
    end
  end

  always_comb begin
    count_word = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (command_address == COUNT + 10'(2 * counter)) begin
        count_word = counter_value[counter*48 +: 32];
      end
      if (command_address == COUNT + 10'(2 * counter + 1)) begin
        count_word = {16'd0, shadow[counter]};
      end
    end
  end

  always_comb begin
    if (command_address == STATUS) begin
      result_read_data = {16'd0, active_tag, 4'd0, overflow_any, busy, running, init_done};
    end else if (command_address == OVERFLOW) begin
      result_read_data = 32'(slice_overflow);
    end else begin
      result_read_data = overflow_word | count_word;
    end
  end

endmodule
