// ===========================================================================
// khe_frontier_fifo.sv : SRAM FIFO of new vertex IDs
// ===========================================================================

module khe_frontier_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        empty,
  input  logic        scan_mode
);

  localparam int CAPACITY = 256;

  // Entries are ordered, oldest first, as the head buffer, the read data
  // arriving from the SRAM, the SRAM words, the staging register and the
  // incoming push.
  logic        head_valid;
  logic [63:0] head_data;
  logic        read_pending;
  logic [8:0]  stored_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic [63:0] read_data;

  logic        sram_empty;
  logic        sram_full;
  logic [8:0]  count_up;
  logic [8:0]  count_down;
  logic        stage_front;
  logic        push_front;
  logic        pop;
  logic        head_keep;
  logic        read_keep;
  logic        head_free;
  logic        stage_keep;
  logic        stage_to_head;
  logic        stage_write;
  logic        accept;
  logic        push_keep;
  logic        push_to_head;
  logic        push_to_stage;
  logic        read_issue;

  // Front entry
  // With the SRAM empty the staging register or the push itself is passed
  // straight to the output, so a lone vertex spends no cycle here.
  assign stage_front = !head_valid && !read_pending && sram_empty && stage_valid;
  assign push_front  = !head_valid && !read_pending && sram_empty && !stage_valid && push_valid;
  assign out_valid   = head_valid || read_pending || stage_front || push_front;

  always_comb begin
    if (head_valid) begin
      out_data = head_data;
    end else if (read_pending) begin
      out_data = read_data;
    end else if (stage_valid) begin
      out_data = stage_data;
    end else begin
      out_data = push_data;
    end
  end

  assign pop = out_valid && out_ready;

  // Word count
  // Both neighbours of the count are formed ahead of the port decision, so
  // that the decision only selects one of them.
  assign count_up   = stored_count + 1'b1;
  assign count_down = stored_count - 1'b1;

  // Entry movement
  // The SRAM write of the staging register has priority over reads, so the
  // push side never waits for the output.
  assign head_keep     = head_valid && !pop;
  assign read_keep     = read_pending && !(pop && !head_valid);
  assign head_free     = !head_keep && !read_keep;
  assign stage_keep    = stage_valid && !(pop && stage_front);
  assign stage_to_head = head_free && sram_empty && stage_keep;
  assign stage_write   = stage_keep && !stage_to_head && !sram_full;
  assign push_ready    = !(stage_valid && sram_full);
  assign accept        = push_valid && push_ready;
  assign push_keep     = accept && !(pop && push_front);
  assign push_to_head  = head_free && sram_empty && !stage_keep && push_keep;
  assign push_to_stage = push_keep && !push_to_head;
  assign read_issue    = !sram_empty && !stage_write && head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      read_pending  <= 1'b0;
      stage_valid   <= 1'b0;
      stored_count  <= '0;
      sram_empty    <= 1'b1;
      sram_full     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      head_valid   <= head_keep || read_keep || stage_to_head || push_to_head;
      read_pending <= read_issue;
      stage_valid  <= (stage_keep && !stage_to_head && !stage_write) || push_to_stage;
      if (stage_write) begin
        stored_count <= count_up;
        sram_empty   <= 1'b0;
        sram_full    <= (stored_count == 9'(CAPACITY - 1));
      end else if (read_issue) begin
        stored_count <= count_down;
        sram_empty   <= (stored_count == 9'd1);
        sram_full    <= 1'b0;
      end
      if (stage_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_keep) begin
      head_data <= read_data;
    end else if (stage_to_head) begin
      head_data <= stage_data;
    end else if (push_to_head) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_stage) begin
      stage_data <= push_data;
    end
  end

  // Frontier SRAM
  // Its write data comes straight from a register on the scan chains, and
  // its read data goes only to registers, so in test the read data is
  // held at zero, which saves the slice a row of select gates.
  khe_sram_256x64 #(
    .TEST_BYPASS (1'b0)
  ) u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (stage_write || read_issue),
    .write      (stage_write),
    .address    (stage_write ? write_pointer : read_pointer),
    .write_data (stage_data),
    .read_data  (read_data)
  );

  assign empty = !head_valid && !read_pending && !stage_valid && sram_empty;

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

  // Count flags follow the count
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) sram_empty == (stored_count == 9'd0) && sram_full == (stored_count == 9'(CAPACITY)))
    else $error("frontier count flags out of step");

  // Read data lands in an empty head buffer
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read_pending && head_valid))
    else $error("frontier read data without a free head buffer");

endmodule
