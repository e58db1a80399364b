// ===========================================================================
// khe_cdc_core.sv : core side of the register handshake
// ===========================================================================

module khe_cdc_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic [116:0] payload,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_read_data,

  output logic         command_valid,
  output logic         command_write,
  output logic [9:0]   command_address,
  output logic [9:0]   command_write_data,
  output logic [95:0]  command_window,
  input  logic         result_error,
  input  logic [31:0]  result_read_data
);

  logic         request_seen;
  logic         request_history;
  logic         request_edge;
  logic         command_clk;
  logic         response_clk;
  logic [116:0] command;

  // Request synchronizer
  // It has no reset, so it follows the fabric through a core reset.
  khe_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Rising edge of the request
  // The history resets to high, so a request that is already up when the
  // core reset ends is not carried out until it has dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_history <= 1'b1;
    end else begin
      request_history <= request_seen;
    end
  end

  assign request_edge = request_seen && !request_history;

  // Command copy
  khe_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (request_edge),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= payload;
  end

  assign command_write      = command[0];
  assign command_address    = command[10:1];
  assign command_write_data = command[20:11];
  assign command_window     = command[116:21];

  // Execute and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      command_valid <= request_edge;
      if (command_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response
  // Loaded with the acknowledge and held while it is high
  khe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error     <= result_error;
    response_read_data <= result_read_data;
  end

endmodule
