// ===========================================================================
// khe_lane_fifo.sv : flop FIFO for one ingress lane
// ===========================================================================

module khe_lane_fifo #(
  parameter int WIDTH = 120,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic                     stored;
  logic                     write;
  logic                     read;
  logic [WIDTH-1:0]         stored_head;

  // Head and bypass
  // A push into an empty FIFO is visible at the head in the same cycle and
  // is not stored when it is popped at once.
  always_comb begin
    stored_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        stored_head = entry[index];
      end
    end
  end

  assign stored     = (count != '0);
  assign head_valid = stored || push_valid;
  assign head_data  = stored ? stored_head : push_data;
  assign write      = push_valid && (stored || !pop);
  assign read       = pop && stored;
  assign empty      = !stored;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entry storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    khe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && (write_pointer == POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[index] = entry_data;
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

  // Credit protocol keeps the lane within its depth
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(write && !read && count == COUNT_WIDTH'(DEPTH)))
    else $error("lane FIFO overflow");

endmodule
