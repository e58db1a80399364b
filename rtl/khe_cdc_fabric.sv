// ===========================================================================
// khe_cdc_fabric.sv : fabric side of the register handshake
// ===========================================================================

module khe_cdc_fabric (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [9:0]   access_address,
  input  logic [9:0]   access_write_data,
  input  logic [95:0]  access_window,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_read_data,

  output logic         request,
  output logic [116:0] payload,
  input  logic         acknowledge,
  input  logic         response_error,
  input  logic [31:0]  response_read_data,
  input  logic         core_reset_n,
  output logic         core_in_reset
);

  logic acknowledge_seen;
  logic core_running;
  logic load;
  logic payload_clk;

  // Synchronizers
  // Neither has a reset. Both keep following the core while the fabric
  // is in reset, so the handshake state is known when the reset ends.
  khe_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  khe_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // Request
  // A new request starts only from the idle phase, with the request and
  // the synchronized acknowledge both low.
  assign load = access_request && !request && !acknowledge_seen && core_running;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_seen || !core_running) begin
      request <= 1'b0;
    end
  end

  // Payload
  // The payload has no reset, so a fabric reset in mid-handshake leaves
  // the word that the core may be reading unchanged.
  khe_clock_gate u_payload_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {access_window, access_write_data, access_address, access_write};
  end

  // Completion
  // An access to a core in reset ends at once with ERROR. A pending one
  // is given up with ERROR when the core reset is seen.
  assign access_done      = access_request && ((request && acknowledge_seen) || !core_running);
  assign access_error     = !(request && acknowledge_seen) || response_error;
  assign access_read_data = response_read_data;

endmodule
