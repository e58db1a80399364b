// ===========================================================================
// khe_counters_tb.sv : counter totals read across their carries
// ===========================================================================

`timescale 1ns/1ps

module khe_counters_tb;

  localparam real CLK_HALF   = 0.5;
  localparam int  NUM_SLICES = 8;
  localparam int  LANES      = 4;
  localparam int  COUNTERS   = 9;
  localparam int  RESET_MIN  = 16;

  // Word addresses of the core registers
  localparam logic [9:0] ADDRESS_CTRL  = 10'h040;
  localparam logic [9:0] ADDRESS_COUNT = 10'h080;

  localparam logic [9:0] CLEAR_COUNTERS = 10'h200;

  // Split of each total inside the counters. The preload writes the parts
  // one by one, so it must know where the low part ends.
  localparam int LOW_BITS = 12;

  // A read may return the total of any of the last WINDOW cycles, since the
  // specification gives no latency from an event to the register
  localparam int WINDOW    = 6;
  localparam int LOG_DEPTH = 8;

  // Cycles from an event to its read in the RTL, used in messages only
  localparam int LATENCY = 3;

  localparam logic [47:0] TOTAL_MASK = 48'hFFFF_FFFF_FFFF;

  localparam string NAMES [COUNTERS] = '{"accepted", "tag_dropped", "filtered", "duplicate", "new",
                                         "kicks", "stash_inserts", "overflows", "ingress_stall_cycles"};

  // ==========================================================================
  // Counters and register file
  // ==========================================================================

  logic                      clk;
  logic                      rst_n;

  logic [LANES-1:0]          accept_event;
  logic [LANES-1:0]          tag_drop_event;
  logic [LANES-1:0]          stall_event;
  logic [NUM_SLICES*6-1:0]   slice_event;
  logic [COUNTERS*48-1:0]    counter_value;
  logic                      clear_counters;

  logic                      command_valid;
  logic                      command_write;
  logic [9:0]                command_address;
  logic [9:0]                command_write_data;
  logic                      result_error;
  logic [31:0]               result_read_data;

  logic                      start;
  logic [7:0]                start_tag;
  logic                      pred_valid;
  logic [7:0]                pred_addr;
  logic [96:0]               pred_data;
  logic                      overflow_any;

  khe_counters #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_counters),
    .accept_event   (accept_event),
    .tag_drop_event (tag_drop_event),
    .stall_event    (stall_event),
    .slice_event    (slice_event),
    .counter_value  (counter_value)
  );

  // The shadows of COUNT_HI lie in the register file, so the reads go
  // through it as they do in the top
  khe_core_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_core_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_window     (96'b0),
    .result_error       (result_error),
    .result_read_data   (result_read_data),
    .init_done          (1'b1),
    .running            (1'b1),
    .busy               (1'b0),
    .active_tag         (8'h00),
    .start              (start),
    .start_tag          (start_tag),
    .clear_counters     (clear_counters),
    .pred_valid         (pred_valid),
    .pred_addr          (pred_addr),
    .pred_data          (pred_data),
    .slice_overflow     ({NUM_SLICES{1'b0}}),
    .slice_overflow_id  ({NUM_SLICES*64{1'b0}}),
    .counter_value      (counter_value),
    .overflow_any       (overflow_any)
  );

  // Read data as the core side of the handshake takes it
  logic [31:0] read_capture;
  logic        error_capture;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      read_capture  <= result_read_data;
      error_capture <= result_error;
    end
  end

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  int unsigned error_count;
  int unsigned check_count;
  int unsigned cycle;
  int unsigned seed;
  int          traffic_percent;

  logic [47:0] total [COUNTERS];
  logic [47:0] total_log [COUNTERS][LOG_DEPTH];
  logic [15:0] shadow [COUNTERS];

  function automatic void check(bit condition, string text);
    check_count++;
    if (!condition) begin
      error_count++;
      $error("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic logic [9:0] address_low(int counter);
    return ADDRESS_COUNT + 10'(2 * counter);
  endfunction

  function automatic logic [9:0] address_high(int counter);
    return ADDRESS_COUNT + 10'(2 * counter + 1);
  endfunction

  function automatic int ones(logic [NUM_SLICES*6-1:0] bits);
    int count = 0;
    for (int index = 0; index < NUM_SLICES * 6; index++) begin
      count += int'(bits[index]);
    end
    return count;
  endfunction

  // Increments of the events driven in this cycle
  function automatic logic [47:0] increment(int counter);
    logic [NUM_SLICES*6-1:0] bits = '0;
    if (counter == 0) begin
      bits[LANES-1:0] = accept_event;
    end else if (counter == 1) begin
      bits[LANES-1:0] = tag_drop_event;
    end else if (counter == 8) begin
      bits[0] = |stall_event;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        bits[slice] = slice_event[slice*6 + counter - 2];
      end
    end
    return 48'(ones(bits));
  endfunction

  function automatic logic random_bit();
    return logic'($urandom_range(99) < traffic_percent);
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // Called just after a falling edge. The events and the command set here
  // are taken at the next rising edge, where the reference takes them too.
  task automatic tick();
    logic        clearing;
    logic [47:0] step [COUNTERS];

    for (int lane = 0; lane < LANES; lane++) begin
      accept_event[lane]   = random_bit();
      tag_drop_event[lane] = random_bit();
      stall_event[lane]    = random_bit();
    end
    for (int index = 0; index < NUM_SLICES * 6; index++) begin
      slice_event[index] = random_bit();
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      step[counter] = increment(counter);
    end
    clearing = command_valid && command_write && command_address == ADDRESS_CTRL
               && command_write_data[9];

    @(posedge clk);
    cycle++;
    check(!start && !pred_valid, "a counter access started a query or a predicate write");

    for (int counter = 0; counter < COUNTERS; counter++) begin
      total[counter] = clearing ? 48'd0 : (total[counter] + step[counter]) & TOTAL_MASK;
      total_log[counter][cycle % LOG_DEPTH] = total[counter];
    end

    @(negedge clk);
    command_valid      = 1'b0;
    command_write      = 1'b0;
    command_write_data = '0;
  endtask

  task automatic idle(int cycles);
    int saved_percent = traffic_percent;
    traffic_percent = 0;
    repeat (cycles) tick();
    traffic_percent = saved_percent;
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  task automatic read_word(logic [9:0] address, output logic [31:0] data);
    command_valid   = 1'b1;
    command_write   = 1'b0;
    command_address = address;
    tick();
    data = read_capture;
    check(!error_capture, $sformatf("read of word 0x%03h ended with ERROR", address));
  endtask

  task automatic clear();
    command_valid      = 1'b1;
    command_write      = 1'b1;
    command_address    = ADDRESS_CTRL;
    command_write_data = CLEAR_COUNTERS;
    tick();
    check(!error_capture, "CTRL write ended with ERROR");
  endtask

  // True when the value is the total of one of the last WINDOW cycles
  // before the read was taken
  function automatic bit recent_total(int counter, int unsigned read_cycle, logic [47:0] value);
    for (int back = 1; back <= WINDOW; back++) begin
      if (total_log[counter][(read_cycle - back) % LOG_DEPTH] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // COUNT_LO, then COUNT_HI
  task automatic read_counter(int counter, string label, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    int unsigned low_cycle;

    read_word(address_low(counter), low);
    low_cycle = cycle;
    read_word(address_high(counter), high);
    value = {high[15:0], low};

    check(!$isunknown({high, low}),
          $sformatf("%s: %s reads unknown bits %h_%h", label, NAMES[counter], high, low));
    check(high[31:16] == 16'd0,
          $sformatf("%s: %s COUNT_HI reserved bits read %h", label, NAMES[counter], high[31:16]));
    check(recent_total(counter, low_cycle, value),
          $sformatf("%s: %s reads %h, expected %h", label, NAMES[counter], value,
                    total_log[counter][(low_cycle - LATENCY) % LOG_DEPTH]));
    shadow[counter] = high[15:0];
  endtask

  // COUNT_HI alone returns the shadow of the last COUNT_LO read
  task automatic read_shadow(int counter, string label);
    logic [31:0] high;
    read_word(address_high(counter), high);
    check(high == {16'd0, shadow[counter]},
          $sformatf("%s: %s COUNT_HI reads %h, expected shadow %h", label, NAMES[counter],
                    high, shadow[counter]));
  endtask

  // Every counter read after the traffic has stopped, so the value is exact
  task automatic check_quiet(string label);
    logic [47:0] value;
    idle(WINDOW);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_counter(counter, label, value);
      check(value == total[counter],
            $sformatf("%s: %s reads %h at rest, expected %h", label, NAMES[counter], value,
                      total[counter]));
    end
  endtask

  // ==========================================================================
  // Preload
  // ==========================================================================

  // Writes the parts of one total while no event is in flight. With
  // carry_pending the low part has just wrapped and the high part still
  // lacks the carry.
  task automatic preload(int counter, logic [47:0] value, bit carry_pending);
    logic [47-LOW_BITS:0] high_part;
    high_part = value[47:LOW_BITS] - (47 - LOW_BITS + 1)'(carry_pending);
    dut.step[counter]     = '0;
    dut.low[counter]      = value[LOW_BITS-1:0];
    dut.low_late[counter] = value[LOW_BITS-1:0];
    dut.carry[counter]    = carry_pending;
    dut.high[counter]     = high_part;
    total[counter] = value;
    for (int entry = 0; entry < LOG_DEPTH; entry++) begin
      total_log[counter][entry] = value;
    end
  endtask

  task automatic preload_all(logic [47:0] value, bit carry_pending);
    idle(3);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      preload(counter, value, carry_pending);
    end
    idle(2);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset();
    logic [47:0] value;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_shadow(counter, "after reset");
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_counter(counter, "after reset", value);
      check(value == 48'd0, $sformatf("after reset: %s reads %h", NAMES[counter], value));
    end
  endtask

  // Full traffic from just below a boundary. Each counter is read LO then
  // HI without a gap, and the reads start on either phase so that a LO read
  // lands in every cycle of the crossing.
  task automatic test_crossing(string label, logic [47:0] start_value);
    logic [47:0] value;
    for (int phase = 0; phase < 2; phase++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        preload_all(start_value, 1'b0);
        traffic_percent = 100;
        repeat (phase) tick();
        repeat (16) read_counter(counter, label, value);
        traffic_percent = 0;
        check_quiet(label);
      end
    end
    note($sformatf("%s: from %h, accepted ends at %h", label, start_value, total[0]));
  endtask

  task automatic test_carry_register();
    preload_all(48'h0000_1234_5003, 1'b1);
    check_quiet("pending carry");
    preload_all(48'h0000_FFFF_F001, 1'b1);
    check_quiet("pending carry into COUNT_HI");
    preload_all(48'h0000_0000_0000, 1'b1);
    check_quiet("pending carry at the wrap");
  endtask

  // COUNT_HI keeps the value of the last COUNT_LO read while the counter
  // moves on across bit 32
  task automatic test_shadow_hold();
    logic [47:0] value;
    logic [31:0] low;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      preload_all(48'h0005_FFFF_FFF0, 1'b0);
      read_counter(counter, "shadow hold", value);
      traffic_percent = 100;
      repeat (24) tick();
      traffic_percent = 0;
      idle(WINDOW);
      read_shadow(counter, "shadow hold");
      read_counter(counter, "shadow hold", value);
      check(value[47:32] == 16'h0006,
            $sformatf("shadow hold: %s reads %h after the carry", NAMES[counter], value));
    end

    // Each LO read loads its own counter's shadow only
    idle(3);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      preload(counter, {16'(counter + 1), 32'h0000_0100}, 1'b0);
    end
    idle(2);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_word(address_low(counter), low);
      shadow[counter] = 16'(counter + 1);
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_shadow(counter, "shadow per counter");
    end
  endtask

  // A clear zeroes every part, a pending carry included, and leaves the
  // shadows as they were
  task automatic test_clear();
    logic [47:0] value;
    preload_all(48'h9ABC_0000_0FFF, 1'b0);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_counter(counter, "before clear", value);
    end
    idle(3);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      preload(counter, 48'h3210_0000_0002, 1'b1);
    end
    clear();
    idle(WINDOW);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_shadow(counter, "clear keeps shadow");
    end
    check_quiet("after clear");
    for (int counter = 0; counter < COUNTERS; counter++) begin
      check(shadow[counter] == 16'd0, $sformatf("after clear: %s COUNT_HI reads %h",
                                                NAMES[counter], shadow[counter]));
    end

    // Traffic after the clear counts from zero
    traffic_percent = 60;
    repeat (40) tick();
    traffic_percent = 0;
    check_quiet("traffic after clear");
  endtask

  // Random totals, random traffic and reads in the middle of it
  task automatic test_random();
    logic [47:0] value;
    logic [47:0] start_value;
    for (int round = 0; round < 40; round++) begin
      idle(3);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        start_value = {16'($urandom), 32'($urandom)};
        if ($urandom_range(1) == 1) begin
          start_value[31:0] = 32'hFFFF_FFFF - 32'($urandom_range(200));
        end
        if ($urandom_range(3) == 0) begin
          start_value[47:32] = 16'hFFFF;
        end
        preload(counter, start_value, 1'($urandom_range(1)));
      end
      idle(2);
      traffic_percent = $urandom_range(100);
      repeat (12) read_counter($urandom_range(COUNTERS - 1), "random", value);
      traffic_percent = 0;
      if ($urandom_range(3) == 0) begin
        idle(3);
        clear();
      end
      check_quiet("random");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    rst_n              = 1'b0;
    command_valid      = 1'b0;
    command_write      = 1'b0;
    command_address    = '0;
    command_write_data = '0;
    accept_event       = '0;
    tag_drop_event     = '0;
    stall_event        = '0;
    slice_event        = '0;
    traffic_percent    = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      total[counter]  = '0;
      shadow[counter] = '0;
      for (int entry = 0; entry < LOG_DEPTH; entry++) begin
        total_log[counter][entry] = '0;
      end
    end

    @(negedge clk);
    repeat (RESET_MIN) tick();
    rst_n = 1'b1;
    idle(WINDOW);

    test_reset();
    test_crossing("low part carry", 48'h2468_ACE0_3FF0);
    test_crossing("COUNT_LO carry", 48'h0000_FFFF_FFF0);
    test_crossing("COUNT_HI nonzero carry", 48'h7FFE_FFFF_FFF0);
    test_crossing("wrap at 2^48", 48'hFFFF_FFFF_FFF0);
    test_carry_register();
    test_shadow_hold();
    test_clear();
    test_random();

    if (error_count == 0) begin
      $display("COUNTERS PASS: %0d checks in %0d cycles, seed %0d", check_count, cycle, seed);
    end else begin
      $fatal(1, "COUNTERS FAIL: %0d of %0d checks failed, seed %0d", error_count, check_count, seed);
    end
    $finish;
  end

endmodule
