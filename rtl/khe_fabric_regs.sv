// ===========================================================================
// khe_fabric_regs.sv : fabric-domain registers and interrupt
// ===========================================================================

module khe_fabric_regs #(
  parameter int NUM_SLICES  = 8,
  parameter int LANE_DEPTH  = 12,
  parameter int MERGE_DEPTH = 4
) (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [2:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        overflow_any,
  input  logic        core_in_reset,
  output logic [95:0] window,
  output logic        ahb_irq
);

  localparam logic [31:0] ID_VALUE     = 32'h4B48_4501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(MERGE_DEPTH), 8'(LANE_DEPTH), 4'd0, 4'(NUM_SLICES)};

  logic        irq_enable;
  logic        overflow_seen;
  logic [47:0] window_low;
  logic [47:0] window_high;

  // Overflow from the core
  khe_sync u_overflow_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (overflow_any),
    .q     (overflow_seen)
  );

  // Writable registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_enable  <= 1'b0;
      window_low  <= '0;
      window_high <= '0;
    end else if (write) begin
      case (address)
        3'd2: irq_enable          <= write_data[0];
        3'd4: window_low[31:0]    <= write_data;
        3'd5: window_low[47:32]   <= write_data[15:0];
        3'd6: window_high[31:0]   <= write_data;
        3'd7: window_high[47:32]  <= write_data[15:0];
        default: ;
      endcase
    end
  end

  assign window = {window_high, window_low};

  // Read multiplexer
  always_comb begin
    case (address)
      3'd0: read_data = ID_VALUE;
      3'd1: read_data = CONFIG_VALUE;
      3'd2: read_data = {31'd0, irq_enable};
      3'd3: read_data = {30'd0, core_in_reset, overflow_seen};
      3'd4: read_data = window_low[31:0];
      3'd5: read_data = {16'd0, window_low[47:32]};
      3'd6: read_data = window_high[31:0];
      3'd7: read_data = {16'd0, window_high[47:32]};
    endcase
  end

  // Interrupt
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_enable && overflow_seen;
    end
  end

endmodule
