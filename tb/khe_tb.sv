// ===========================================================================
// khe_tb.sv : self-checking top-level testbench of khe_top
// ===========================================================================

`timescale 1ns/1ps

module khe_tb;

  import khe_tb_pkg::*;

  localparam int MAX_SLICES      = 8;
  localparam int AHB_WAIT_LIMIT  = 400;
  localparam int DRAIN_LIMIT     = 40000;
  localparam int INIT_LIMIT      = 3000;
  localparam int RST_N_MIN       = 16;
  localparam int HRESETN_MIN     = 8;
  localparam int LATENCY_LIMIT   = 20;
  localparam int QUIET_CYCLES    = 64;
  localparam int STALL_LIMIT     = 3000;
  localparam int FRONTIER_IDS    = 40;

  localparam byte EXPECT_DEFINITE  = 8'd1;
  localparam byte EXPECT_AMBIGUOUS = 8'd2;
  localparam byte EXPECT_EITHER_QUERY = 8'd3;

  localparam int EGRESS_ALWAYS = 0;
  localparam int EGRESS_HOLD   = 1;
  localparam int EGRESS_RANDOM = 2;
  localparam int EGRESS_LANE0  = 3;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic [3:0]   ing_valid;
  logic [3:0]   ing_ready;
  logic [511:0] ing_data;
  logic [1:0]   egr_valid;
  logic [1:0]   egr_ready;
  logic [143:0] egr_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  logic         scan_en;
  logic         scan_mode;

  // Single slave on the bus, so its own ready closes the loop
  logic         hready_random;
  logic         hready_from_bench;
  assign ahb_hready = hready_from_bench ? hready_random : ahb_hreadyout;

  khe_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // =========================================================================
  // Run control
  // =========================================================================

  string  test_name;
  int     seed;
  longint cycle;
  event   test_start;
  real    clk_period;
  real    hclk_period;
  real    hclk_offset;
  int     error_count = 0;
  bit     run_finished = 1'b0;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(error_count) begin
    if (error_count >= 20 && !run_finished) begin
      run_finished = 1'b1;
      $display("BENCH FAIL: %0d errors in +test=%s +seed=%0d, stopped", error_count, test_name, seed);
      $finish;
    end
  end

  function automatic void note(string text);
    $display("[%0s %0.1f ns] %s", test_name, $realtime, text);
  endfunction

  function automatic void finish_run();
    run_finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in +test=%s +seed=%0d", error_count, test_name, seed);
    end
    $finish;
  endfunction

  function automatic real random_phase(real period);
    return period * real'($urandom_range(900, 50)) / 1000.0;
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // The fabric clock runs up to 0.6% off twice the core period, so that the
    // phase between the domains drifts during a run and differs by seed
    hclk_period = 2.0 * clk_period * (1.0 + 0.002 * real'((seed % 7) - 3));
    hclk_offset = clk_period * real'(seed % 17) / 17.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // Watchdog
  initial begin
    #(200000.0 * clk_period);
    if (!run_finished) begin
      report_error("watchdog: the run did not end");
      finish_run();
    end
  end

  // =========================================================================
  // Bench state
  // =========================================================================

  realtime last_clk_rise;
  realtime last_hclk_rise;

  int     num_slices;

  // Lane drivers
  edge_record_t lane_queue [4][$];
  edge_record_t lane_present [4];
  bit     lane_presenting [4];
  bit     ingress_fire [4];
  int     lane_valid_percent;
  int     lane_gap = 0;
  int     lane_wait [4];
  longint lane_accepted [4];
  bit     lanes_withdraw = 1'b0;
  bit     driver_on = 1'b0;

  // Egress
  int     egress_mode;
  int     egress_ready_percent;
  bit     egress_fire [2];
  vertex_record_t egress_sample [2];
  bit     egress_waiting [2];
  vertex_record_t egress_waiting_data [2];

  // Reset windows
  // Flags read by processes from time zero start with known values
  bit     core_window = 1'b0;
  int     core_reset_edges = 0;
  bit     fabric_window = 1'b0;
  int     fabric_reset_edges = 0;
  bit     monitors_on = 1'b0;
  bit     ingress_closed = 1'b0;

  // Measurements
  longint first_offer_cycle;
  longint last_accept_cycle;
  longint window_accepted;
  longint window_stalls;
  longint egress_window_vertices;
  bit     latency_armed;
  longint latency_end_cycle;

  // Scoreboard of the current query
  bit     query_open;
  logic [7:0] active_tag;
  byte    expect_state [logic [63:0]];
  int     emit_count [logic [63:0]];
  logic [63:0] expect_list [$];
  int     outstanding;
  int     repeat_count [MAX_SLICES];
  logic [63:0] repeat_example [MAX_SLICES];
  bit     overflow_allowed [MAX_SLICES];
  longint epoch_overflow_base;
  bit     epoch_overflow_seen;

  // Tallies since the counters were last cleared
  longint tally_accepted;
  longint tally_tag_dropped;
  longint tally_filtered;
  longint tally_ambiguous;
  longint tally_passed;
  longint tally_emitted;
  longint tally_ambiguous_emitted;
  longint tally_stalls;
  longint tally_stalls_uncertain;
  longint tally_either_query;
  longint tally_either_query_emitted;
  bit     running;
  bit     start_window = 1'b0;

  // Predicate tables as seen by edges
  window_t pred_model [256];
  window_t pred_previous [256];
  bit      pred_changing [256];
  window_t pred_staged;

  bit     used_id [logic [63:0]];
  bit     irq_enable;

  // Scan mode
  window_t pred_table [256];
  bit     zero_vertex_allowed = 1'b0;
  int     zero_vertex_count;

  // =========================================================================
  // Clock-edge bookkeeping
  // =========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
    if (core_window) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
    if (fabric_window) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
    end
  end

  // Port outputs come from flops, so they may change only at their own
  // clock's rising edge, never at an asynchronous reset edge
  always @(ing_ready or egr_valid) begin
    if (monitors_on && $realtime != last_clk_rise) begin
      report_error($sformatf("ing_ready/egr_valid changed between clk edges (ing_ready %b egr_valid %b)",
                             ing_ready, egr_valid));
    end
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata or ahb_irq) begin
    if (monitors_on && $realtime != last_hclk_rise) begin
      report_error("an AHB output changed between hclk edges");
    end
  end

  // =========================================================================
  // Scoreboard
  // =========================================================================

  function automatic void clear_tallies();
    tally_accepted = 0;
    tally_tag_dropped = 0;
    tally_filtered = 0;
    tally_ambiguous = 0;
    tally_passed = 0;
    tally_emitted = 0;
    tally_ambiguous_emitted = 0;
    tally_stalls = 0;
    tally_stalls_uncertain = 0;
    tally_either_query = 0;
    tally_either_query_emitted = 0;
  endfunction

  function automatic void clear_query();
    expect_state.delete();
    emit_count.delete();
    expect_list.delete();
    outstanding = 0;
    for (int slice = 0; slice < MAX_SLICES; slice++) begin
      repeat_count[slice] = 0;
      repeat_example[slice] = '0;
      overflow_allowed[slice] = 1'b0;
    end
    epoch_overflow_seen = 1'b0;
  endfunction

  function automatic void accept_edge(int lane, edge_record_t record);
    bit pass_now;
    bit pass_before;
    tally_accepted++;
    last_accept_cycle = cycle;
    window_accepted++;
    if (!query_open) begin
      report_error($sformatf("lane %0d accepted an edge while no query runs: %s", lane, record_model::edge_text(record)));
      return;
    end
    if (record.tag != active_tag) begin
      tally_tag_dropped++;
      return;
    end
    // Taken while a start was written, so old query or stale in the new one
    if (start_window) begin
      if (expect_state.exists(record.id)) begin
        report_error($sformatf("bench: ID %016h reused across a query start", record.id));
      end
      expect_state[record.id] = EXPECT_EITHER_QUERY;
      emit_count[record.id] = 0;
      tally_either_query++;
      return;
    end
    pass_now = record_model::window_pass(pred_model[record.edge_type], record.timestamp);
    pass_before = pred_changing[record.edge_type] ?
                  record_model::window_pass(pred_previous[record.edge_type], record.timestamp) : pass_now;
    if (pass_now != pass_before) begin
      // Either predicate entry may serve this edge, so its ID is used once
      if (expect_state.exists(record.id)) begin
        report_error($sformatf("bench: ID %016h reused by an edge of a changing type", record.id));
      end
      expect_state[record.id] = EXPECT_AMBIGUOUS;
      emit_count[record.id] = 0;
      tally_ambiguous++;
      return;
    end
    if (!pass_now) begin
      tally_filtered++;
      return;
    end
    tally_passed++;
    if (!expect_state.exists(record.id)) begin
      expect_state[record.id] = EXPECT_DEFINITE;
      emit_count[record.id] = 0;
      expect_list.push_back(record.id);
      outstanding++;
    end else if (expect_state[record.id] == EXPECT_AMBIGUOUS) begin
      report_error($sformatf("bench: ID %016h of a changing type sent again", record.id));
    end
  endfunction

  function automatic void emit_vertex(int lane, vertex_record_t vertex);
    int slice;
    tally_emitted++;
    egress_window_vertices++;
    if (!query_open) begin
      report_error($sformatf("egress lane %0d sent %016h tag %02h while no query runs", lane, vertex.id, vertex.tag));
      return;
    end
    if (vertex.tag != active_tag) begin
      report_error($sformatf("egress lane %0d: ID %016h with tag %02h, query tag is %02h",
                             lane, vertex.id, vertex.tag, active_tag));
    end
    if (zero_vertex_allowed && vertex.id == 64'h0) begin
      zero_vertex_count++;
      return;
    end
    if (!expect_state.exists(vertex.id)) begin
      report_error($sformatf("egress lane %0d: ID %016h was never passed in this query", lane, vertex.id));
      return;
    end
    emit_count[vertex.id]++;
    if (emit_count[vertex.id] == 1) begin
      if (expect_state[vertex.id] == EXPECT_AMBIGUOUS) begin
        tally_ambiguous_emitted++;
      end else if (expect_state[vertex.id] == EXPECT_EITHER_QUERY) begin
        tally_either_query_emitted++;
      end else begin
        outstanding--;
      end
    end else begin
      if (expect_state[vertex.id] != EXPECT_DEFINITE) begin
        report_error($sformatf("egress lane %0d: ID %016h sent by one edge left twice", lane, vertex.id));
      end
      slice = hash_model::slice_of(vertex.id, num_slices);
      repeat_count[slice]++;
      repeat_example[slice] = vertex.id;
    end
  endfunction

  // =========================================================================
  // Core-clock driver and monitor
  // =========================================================================

  // Inputs change and outputs are sampled at the falling edge, so every
  // transfer on the next rising edge is known here before it happens
  bit driver_seeded;

  always @(negedge clk) begin
    if (driver_on) begin
      if (!driver_seeded) begin
        void'($urandom(seed + 1));
        driver_seeded = 1'b1;
      end
      drive_core_side();
    end
  end

  function automatic void drive_core_side();
    bit any_stall;
    bit late_in_reset;
    late_in_reset = core_window && core_reset_edges >= 4;

    // Transfers of the rising edge just past. In a core reset the ports fall
    // at the third or fourth edge, and an edge taken up to then is lost while
    // a vertex that leaves up to then is a valid one.
    for (int lane = 0; lane < 4; lane++) begin
      if (ingress_fire[lane]) begin
        if (core_window) begin
          if (core_reset_edges > 4) begin
            report_error($sformatf("lane %0d accepted an edge %0d clk edges into core reset or before START",
                                   lane, core_reset_edges));
          end
        end else begin
          accept_edge(lane, lane_present[lane]);
        end
        lane_accepted[lane]++;
        lane_presenting[lane] = 1'b0;
        ingress_fire[lane] = 1'b0;
        lane_wait[lane] = 0;
      end else if (!lane_presenting[lane]) begin
        lane_wait[lane]++;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (egress_fire[lane]) begin
        if (core_window && core_reset_edges > 4) begin
          report_error($sformatf("egress lane %0d completed a transfer %0d clk edges into core reset",
                                 lane, core_reset_edges));
        end else if (query_open) begin
          emit_vertex(lane, egress_sample[lane]);
        end
        if (latency_armed) begin
          latency_end_cycle = cycle;
          latency_armed = 1'b0;
        end
        egress_fire[lane] = 1'b0;
      end
    end

    // Present the next edges
    if (lanes_withdraw) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_presenting[lane] = 1'b0;
        lane_queue[lane].delete();
      end
      lanes_withdraw = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_presenting[lane] && lane_queue[lane].size() > 0 && lane_wait[lane] >= lane_gap &&
          $urandom_range(99, 0) < lane_valid_percent) begin
        lane_present[lane] = lane_queue[lane].pop_front();
        lane_presenting[lane] = 1'b1;
        if (first_offer_cycle < 0) begin
          first_offer_cycle = cycle + 1;
        end
      end
      ing_valid[lane] = lane_presenting[lane];
      if (lane_presenting[lane]) begin
        ing_data[lane*128 +: 128] = lane_present[lane];
      end else begin
        ing_data[lane*128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    case (egress_mode)
      EGRESS_ALWAYS: egr_ready = 2'b11;
      EGRESS_HOLD:   egr_ready = 2'b00;
      EGRESS_LANE0:  egr_ready = 2'b01;
      default: begin
        egr_ready[0] = $urandom_range(99, 0) < egress_ready_percent;
        egr_ready[1] = $urandom_range(99, 0) < egress_ready_percent;
      end
    endcase

    // Outputs for the coming edge
    if ($isunknown(ing_ready) || $isunknown(egr_valid)) begin
      report_error($sformatf("unknown port output: ing_ready %b egr_valid %b", ing_ready, egr_valid));
    end
    if (late_in_reset && (ing_ready != 4'b0 || egr_valid != 2'b0)) begin
      report_error($sformatf("ing_ready %b egr_valid %b with the core in reset or idle", ing_ready, egr_valid));
    end
    if (ingress_closed && ing_ready != 4'b0) begin
      report_error($sformatf("ing_ready %b while a query start drains the engine", ing_ready));
    end
    any_stall = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      ingress_fire[lane] = lane_presenting[lane] && ing_ready[lane] === 1'b1;
      if (lane_presenting[lane] && ing_ready[lane] !== 1'b1) begin
        any_stall = 1'b1;
      end
    end
    if (any_stall && running && !core_window) begin
      if (start_window) begin
        tally_stalls_uncertain++;
      end else begin
        tally_stalls++;
        window_stalls++;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      egress_sample[lane] = egr_data[lane*72 +: 72];
      egress_fire[lane] = egr_valid[lane] === 1'b1 && egr_ready[lane];
      if (egr_valid[lane] === 1'b1 && $isunknown(egress_sample[lane])) begin
        report_error($sformatf("egress lane %0d valid with unknown data", lane));
      end
      // A lane that offered a vertex and was not taken must offer it again
      if (egress_waiting[lane] && !core_window &&
          (egr_valid[lane] !== 1'b1 || egress_sample[lane] != egress_waiting_data[lane])) begin
        report_error($sformatf("egress lane %0d withdrew or changed %016h before it was taken",
                               lane, egress_waiting_data[lane].id));
      end
      egress_waiting[lane] = egr_valid[lane] === 1'b1 && !egr_ready[lane];
      egress_waiting_data[lane] = egress_sample[lane];
    end
  endfunction

  // =========================================================================
  // AHB-Lite master
  // =========================================================================

  typedef struct packed {
    logic        sequential;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_request [$];
  logic [31:0]  ahb_response_data [$];
  bit           ahb_response_error [$];
  bit           ahb_aborted;
  int           ahb_cycles;
  int           ahb_wait_states;

  function automatic void ahb_drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
  endfunction

  // Every access goes through one process, so that the simulator compiles
  // the bus sequence once instead of at each call site
  bit   ahb_pending;
  event ahb_start;

  initial begin
    forever begin
      @(ahb_start);
      ahb_sequence();
      ahb_pending = 1'b0;
    end
  end

  task automatic ahb_execute();
    ahb_pending = 1'b1;
    -> ahb_start;
    wait (!ahb_pending);
  endtask

  // Runs the queued requests back to back, address phase of one beside the
  // data phase of the one before. A fabric reset aborts the sequence, as
  // the master shares that reset.
  task automatic ahb_sequence();
    int next_request;
    int address_slot;
    int data_slot;
    int wait_cycles;
    bit error_first;
    next_request = 0;
    address_slot = -1;
    data_slot = -1;
    wait_cycles = 0;
    error_first = 1'b0;
    ahb_response_data.delete();
    ahb_response_error.delete();
    ahb_aborted = 1'b0;
    ahb_cycles = 0;
    ahb_wait_states = 0;
    @(negedge hclk);
    forever begin
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        ahb_drive_idle();
        return;
      end
      if (data_slot >= 0) begin
        ahb_hwdata = ahb_request[data_slot].data;
      end
      if (address_slot < 0 && next_request < ahb_request.size()) begin
        address_slot = next_request;
        next_request++;
      end
      // Burst type and protection are not decoded, so they vary freely
      if (address_slot >= 0) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = ahb_request[address_slot].sequential ? 2'b11 : 2'b10;
        ahb_haddr  = ahb_request[address_slot].address;
        ahb_hwrite = ahb_request[address_slot].write;
        ahb_hsize  = ahb_request[address_slot].size;
        ahb_hburst = 3'($urandom);
        ahb_hprot  = 4'($urandom);
      end else begin
        ahb_drive_idle();
      end
      if (ahb_hreadyout === 1'b1) begin
        if (data_slot >= 0) begin
          if (ahb_hresp === 1'b1 && !error_first) begin
            report_error($sformatf("AHB ERROR to %03h without its first cycle", ahb_request[data_slot].address));
          end
          if (ahb_hresp !== 1'b1 && error_first) begin
            report_error($sformatf("AHB ERROR to %03h ended as OKAY", ahb_request[data_slot].address));
          end
          if ($isunknown(ahb_hresp) || (!ahb_request[data_slot].write && $isunknown(ahb_hrdata))) begin
            report_error($sformatf("AHB response to %03h unknown", ahb_request[data_slot].address));
          end
          ahb_response_data.push_back(ahb_hrdata);
          ahb_response_error.push_back(ahb_hresp === 1'b1);
        end
        error_first = 1'b0;
        data_slot = address_slot;
        address_slot = -1;
        wait_cycles = 0;
      end else begin
        if (error_first) begin
          report_error("AHB ERROR response longer than two cycles");
        end
        error_first = data_slot >= 0 && ahb_hresp === 1'b1;
        if (data_slot >= 0 && !error_first) begin
          ahb_wait_states++;
        end
        wait_cycles++;
        if (wait_cycles > AHB_WAIT_LIMIT) begin
          report_error($sformatf("AHB transfer to %03h did not complete in %0d hclk cycles",
                                 data_slot >= 0 ? ahb_request[data_slot].address : 12'hfff, AHB_WAIT_LIMIT));
          ahb_aborted = 1'b1;
          ahb_drive_idle();
          return;
        end
      end
      if (data_slot < 0 && address_slot < 0 && next_request >= ahb_request.size()) begin
        return;
      end
      ahb_cycles++;
      @(negedge hclk);
    end
  endtask

  task automatic ahb_single(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    ahb_request.delete();
    ahb_request.push_back({1'b0, write, size, address, data});
    ahb_execute();
    aborted = ahb_aborted;
    read_data = '0;
    error = 1'b0;
    if (!aborted) begin
      read_data = ahb_response_data[0];
      error = ahb_response_error[0];
    end
  endtask

  // Fabric registers answer after one wait state, core registers after five
  // or six depending on the phase between the clocks. A synchronizer that
  // resolves late adds one more, as it does here when a clk edge and an hclk
  // edge fall in the same time step.
  function automatic void check_wait_states(logic [11:0] address, int low, int high);
    if (ahb_wait_states < low || ahb_wait_states > high) begin
      report_error($sformatf("access to %03h took %0d wait states, expected %0d to %0d", address, ahb_wait_states,
                             low, high));
    end
  endfunction

  function automatic void check_normal_wait_states(logic [11:0] address);
    if (address < REG_CTRL) begin
      check_wait_states(address, 1, 1);
    end else begin
      check_wait_states(address, 5, 7);
    end
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_single(1'b0, address, '0, 3'd2, data, error, aborted);
    if (aborted || error) begin
      report_error($sformatf("read of %03h answered %s", address, aborted ? "nothing" : "ERROR"));
    end else if (!core_window || address < REG_CTRL) begin
      check_normal_wait_states(address);
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_single(1'b1, address, data, 3'd2, unused, error, aborted);
    if (aborted || error) begin
      report_error($sformatf("write of %08h to %03h answered %s", data, address, aborted ? "nothing" : "ERROR"));
    end else if (!core_window || address < REG_CTRL) begin
      check_normal_wait_states(address);
    end
  endtask

  // A transfer that is not taken ends without a wait state, a core access
  // refused in the core after five to seven, and one refused for a core
  // reset after one
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input int low = 0, input int high = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_single(write, address, 32'h0000_0001, size, unused, error, aborted);
    if (!error) begin
      report_error($sformatf("%s of %03h size %0d answered OKAY, ERROR expected",
                             write ? "write" : "read", address, size));
    end else begin
      check_wait_states(address, low, high);
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
    end
  endtask

  // =========================================================================
  // Core registers
  // =========================================================================

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[STATUS_BUSY] && status[STATUS_RUNNING]) begin
      report_error($sformatf("STATUS reads %08h, BUSY and RUNNING together", status));
    end
    if (status[31:16] != 16'h0 || status[7:4] != 4'h0) begin
      report_error($sformatf("STATUS reads %08h, reserved bits set", status));
    end
  endtask

  task automatic read_counter(input int index, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_COUNT + 12'(8 * index), low);
    reg_read(REG_COUNT + 12'(8 * index + 4), high);
    if (high[31:16] != 16'h0) begin
      report_error($sformatf("COUNT_HI(%0d) bits 31:16 read %04h", index, high[31:16]));
    end
    value = longint'({high[15:0], low});
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    bit error;
    bit aborted;
    longint start;
    start = cycle;
    forever begin
      ahb_single(1'b0, REG_STATUS, '0, 3'd2, status, error, aborted);
      if (!error && !aborted && status[STATUS_INIT_DONE]) begin
        break;
      end
      if (cycle - start > INIT_LIMIT) begin
        report_error($sformatf("STATUS.INIT_DONE not set %0d clk cycles after reset", INIT_LIMIT));
        return;
      end
      repeat (8) @(negedge hclk);
    end
    if (status != 32'h0000_0001) begin
      report_error($sformatf("STATUS after reset reads %08h, expected 00000001", status));
    end
  endtask

  task automatic stage_window(input window_t window);
    ahb_request.delete();
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_LOW_LO,  window.low[31:0]});
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_LOW_HI,  {16'h0, window.low[47:32]}});
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_HIGH_LO, window.high[31:0]});
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_HIGH_HI, {16'h0, window.high[47:32]}});
    ahb_execute();
    if (ahb_aborted || ahb_response_error.size() != 4 || ahb_response_error.or()) begin
      report_error("staging of a predicate window failed");
    end
    pred_staged = window;
  endtask

  function automatic logic [31:0] ctrl_start(logic [7:0] tag);
    logic [31:0] value;
    value = {24'h0, tag};
    value[CTRL_START] = 1'b1;
    return value;
  endfunction

  function automatic logic [31:0] ctrl_clear_counters(logic [7:0] tag);
    logic [31:0] value;
    value = {24'h0, tag};
    value[CTRL_CLEAR_COUNTERS] = 1'b1;
    return value;
  endfunction

  task automatic write_predicate(input int edge_type, input window_t window);
    if (pred_staged.low != window.low || pred_staged.high != window.high) begin
      stage_window(window);
    end
    reg_write(REG_PRED_WRITE, {23'h0, window.enable, 8'(edge_type)});
  endtask

  // For a type without edges in flight
  task automatic load_predicate(input int edge_type, input window_t window);
    write_predicate(edge_type, window);
    pred_model[edge_type] = window;
  endtask

  // Announced before the first edge that may still be in flight when the
  // entry changes, because either entry may decide such an edge until the
  // engine has drained
  function automatic void announce_predicate(int edge_type, window_t window);
    pred_previous[edge_type] = pred_model[edge_type];
    pred_model[edge_type] = window;
    pred_changing[edge_type] = 1'b1;
  endfunction

  function automatic void settle_predicates();
    for (int edge_type = 0; edge_type < 256; edge_type++) begin
      pred_changing[edge_type] = 1'b0;
    end
  endfunction

  function automatic logic [47:0] random_timestamp();
    return {16'($urandom), $urandom};
  endfunction

  function automatic window_t full_window();
    window_t window;
    window.enable = 1'b1;
    window.low = '0;
    window.high = '1;
    return window;
  endfunction

  function automatic window_t random_window();
    window_t window;
    logic [47:0] first;
    logic [47:0] second;
    first = random_timestamp();
    second = random_timestamp();
    window.enable = 1'b1;
    window.low = first < second ? first : second;
    window.high = first < second ? second : first;
    return window;
  endfunction

  // =========================================================================
  // Counters
  // =========================================================================

  task automatic read_overflow_bits(output logic [31:0] bits);
    reg_read(REG_OVERFLOW, bits);
    for (int slice = 0; slice < num_slices; slice++) begin
      if (bits[slice]) begin
        overflow_allowed[slice] = 1'b1;
      end
    end
    if (bits >> num_slices != 0) begin
      report_error($sformatf("OVERFLOW reads %08h beyond %0d slices", bits, num_slices));
    end
  endtask

  string  check_where;
  bit     check_overflow_bits;
  bit     check_pending;
  event   check_start;

  initial begin
    forever begin
      @(check_start);
      compare_counters(check_where, check_overflow_bits);
      check_pending = 1'b0;
    end
  end

  task automatic check_counters(input string where, input bit with_overflow_bits = 1'b1);
    check_where = where;
    check_overflow_bits = with_overflow_bits;
    check_pending = 1'b1;
    -> check_start;
    wait (!check_pending);
  endtask

  // Compares every counter with the tallies, with the engine drained
  task automatic compare_counters(input string where, input bit with_overflow_bits);
    longint value [COUNTERS];
    longint expected [COUNTERS];
    logic [31:0] overflow_bits;
    string names [COUNTERS];
    names = '{"accepted", "tag_dropped", "filtered", "duplicate", "new", "kicks", "stash_inserts",
              "overflows", "ingress_stall_cycles"};
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value[index]);
    end
    expected[COUNT_ACCEPTED]      = tally_accepted;
    expected[COUNT_TAG_DROPPED]   = tally_tag_dropped + tally_either_query - tally_either_query_emitted;
    expected[COUNT_FILTERED]      = tally_filtered + tally_ambiguous - tally_ambiguous_emitted;
    expected[COUNT_DUPLICATE]     = tally_passed -
                                    (tally_emitted - tally_ambiguous_emitted - tally_either_query_emitted);
    expected[COUNT_NEW]           = tally_emitted;
    expected[COUNT_INGRESS_STALL] = tally_stalls;
    // Cycles offered while a start was written count only before BUSY rose
    if (value[COUNT_INGRESS_STALL] >= tally_stalls &&
        value[COUNT_INGRESS_STALL] <= tally_stalls + tally_stalls_uncertain) begin
      expected[COUNT_INGRESS_STALL] = value[COUNT_INGRESS_STALL];
    end
    foreach (expected[index]) begin
      if (index == COUNT_KICKS || index == COUNT_STASH || index == COUNT_OVERFLOWS) begin
        continue;
      end
      if (value[index] != expected[index]) begin
        report_error($sformatf("%s: counter %s reads %0d, expected %0d", where, names[index],
                               value[index], expected[index]));
      end
    end
    if (value[COUNT_ACCEPTED] != value[COUNT_TAG_DROPPED] + value[COUNT_FILTERED] +
                                 value[COUNT_DUPLICATE] + value[COUNT_NEW]) begin
      report_error($sformatf("%s: accepted %0d is not tag_dropped + filtered + duplicate + new", where,
                             value[COUNT_ACCEPTED]));
    end
    // Every stash insert and every dropped victim ends a chain of four kicks
    if (value[COUNT_KICKS] < MAX_KICKS * (value[COUNT_STASH] + value[COUNT_OVERFLOWS])) begin
      report_error($sformatf("%s: %0d kicks for %0d stash inserts and %0d overflows", where,
                             value[COUNT_KICKS], value[COUNT_STASH], value[COUNT_OVERFLOWS]));
    end
    if (value[COUNT_OVERFLOWS] > epoch_overflow_base) begin
      epoch_overflow_seen = 1'b1;
    end
    if (query_open && with_overflow_bits) begin
      read_overflow_bits(overflow_bits);
      if ((overflow_bits != 0) != epoch_overflow_seen) begin
        report_error($sformatf("%s: OVERFLOW %08h with %0d overflows in this query", where, overflow_bits,
                               value[COUNT_OVERFLOWS] - epoch_overflow_base));
      end
      if (ahb_irq !== (irq_enable && overflow_bits != 0)) begin
        report_error($sformatf("%s: ahb_irq %b with IRQ_ENABLE %b and OVERFLOW %08h", where, ahb_irq, irq_enable,
                               overflow_bits));
      end
      check_repeats(where);
    end
    note($sformatf("%s: accepted %0d tag_dropped %0d filtered %0d duplicate %0d new %0d kicks %0d stash %0d overflows %0d stalls %0d",
                   where, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]));
  endtask

  task automatic clear_counters();
    reg_write(REG_CTRL, ctrl_clear_counters(active_tag));
    clear_tallies();
    epoch_overflow_base = 0;
  endtask

  function automatic void check_repeats(string where);
    for (int slice = 0; slice < num_slices; slice++) begin
      if (repeat_count[slice] != 0 && !overflow_allowed[slice]) begin
        report_error($sformatf("%s: slice %0d sent %0d IDs twice (e.g. %016h) with its overflow bit clear",
                               where, slice, repeat_count[slice], repeat_example[slice]));
      end
    end
  endfunction

  function automatic void check_complete(string where);
    int shown;
    shown = 0;
    foreach (expect_list[index]) begin
      if (emit_count[expect_list[index]] == 0) begin
        if (shown < 5) begin
          report_error($sformatf("%s: ID %016h (slice %0d) passed the predicate and never left", where,
                                 expect_list[index], hash_model::slice_of(expect_list[index], num_slices)));
        end
        shown++;
      end
    end
    if (shown > 5) begin
      report_error($sformatf("%s: %0d IDs lost in all", where, shown));
    end
  endfunction

  // =========================================================================
  // Traffic
  // =========================================================================

  function automatic logic [63:0] fresh_id();
    logic [63:0] id;
    do begin
      id = {$urandom, $urandom};
    end while (used_id.exists(id));
    used_id[id] = 1'b1;
    return id;
  endfunction

  // A fresh ID in the slice, with h1 or h2 forced where asked
  function automatic logic [63:0] fresh_id_in(int slice, bit fix_h1, logic [7:0] h1, bit fix_h2, logic [7:0] h2);
    logic [63:0] id;
    logic [HASH_ROWS-1:0] mask;
    logic [HASH_ROWS-1:0] target;
    logic [11:0] hash_value;
    do begin
      hash_value = hash_model::slice_hash_base(slice, num_slices) + 12'($urandom_range(hash_model::slice_hash_span(slice, num_slices) - 1, 0));
      mask = {fix_h2 ? 8'hff : 8'h00, fix_h1 ? 8'hff : 8'h00, 12'hfff};
      target = {h2, h1, hash_value};
      id = hash_model::solve_id({$urandom, $urandom}, mask, target);
    end while (used_id.exists(id));
    used_id[id] = 1'b1;
    if (hash_model::slice_of(id, num_slices) != slice || (fix_h1 && hash_model::bucket_h1(id) != h1) || (fix_h2 && hash_model::bucket_h2(id) != h2)) begin
      report_error($sformatf("bench: constructed ID %016h misses slice %0d h1 %02h h2 %02h", id, slice, h1, h2));
    end
    return id;
  endfunction

  function automatic void send(int lane, edge_record_t record);
    lane_queue[lane].push_back(record);
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_queue[lane].size() != 0 || lane_presenting[lane] || ingress_fire[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int queued_edges();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total += lane_queue[lane].size();
    end
    return total;
  endfunction

  task automatic wait_lanes_idle(input int limit);
    longint start;
    start = cycle;
    while (!lanes_idle()) begin
      if (cycle - start > limit) begin
        report_error($sformatf("ingress took no edge for %0d cycles, %0d still queued", limit, queued_edges()));
        lanes_withdraw = 1'b1;
        @(negedge clk);
        @(negedge clk);
        return;
      end
      @(negedge clk);
    end
  endtask

  // Waits until every passed ID has left and the egress has been quiet
  task automatic wait_drain(input string where);
    longint start;
    int quiet;
    wait_lanes_idle(DRAIN_LIMIT);
    start = cycle;
    quiet = 0;
    while (quiet < QUIET_CYCLES || outstanding > 0) begin
      @(negedge clk);
      quiet = egr_valid != 2'b00 ? 0 : quiet + 1;
      if (cycle - start > DRAIN_LIMIT || quiet > STALL_LIMIT) begin
        report_error($sformatf("%s: %0d IDs still missing, egress quiet for %0d cycles", where, outstanding, quiet));
        check_complete(where);
        return;
      end
    end
    check_complete(where);
  endtask

  task automatic drain_and_check(input string where);
    wait_drain(where);
    check_counters(where);
  endtask

  // =========================================================================
  // Query start
  // =========================================================================

  // Lanes are idle when the start is written, so every edge taken before
  // it belongs to the old query and every edge after it to the new one
  longint overflows_before_start;

  // A counter clear with the start is given only with the engine drained
  task automatic write_start(input logic [7:0] tag, input bit clear = 1'b0);
    logic [31:0] overflow_bits;
    wait_lanes_idle(DRAIN_LIMIT);
    if (query_open) begin
      read_overflow_bits(overflow_bits);
      read_counter(COUNT_OVERFLOWS, overflows_before_start);
    end
    core_window = 1'b0;
    if (clear) begin
      reg_write(REG_CTRL, ctrl_start(tag) | ctrl_clear_counters(tag));
      clear_tallies();
      overflows_before_start = 0;
    end else begin
      reg_write(REG_CTRL, ctrl_start(tag));
    end
    running = 1'b0;
  endtask

  task automatic await_start(input logic [7:0] tag, input bit check_old);
    logic [31:0] status;
    longint overflows_after;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (!status[STATUS_BUSY]) begin
        break;
      end
      if (cycle - start > DRAIN_LIMIT) begin
        report_error("STATUS.BUSY still set long after START");
        break;
      end
    end
    if (!status[STATUS_RUNNING] || status[15:8] != tag || status[STATUS_OVERFLOW]) begin
      report_error($sformatf("STATUS after START reads %08h, expected RUNNING with tag %02h", status, tag));
    end
    if (query_open) begin
      // A victim dropped after the last read may allow repeats anywhere
      read_counter(COUNT_OVERFLOWS, overflows_after);
      if (overflows_after != overflows_before_start) begin
        for (int slice = 0; slice < MAX_SLICES; slice++) begin
          overflow_allowed[slice] = 1'b1;
        end
      end
      check_complete("query end");
      check_repeats("query end");
      epoch_overflow_base = overflows_after;
      if (check_old) begin
        check_counters("query end", 1'b0);
      end
    end else begin
      read_counter(COUNT_OVERFLOWS, epoch_overflow_base);
    end
    expect_register(REG_OVERFLOW, '1, '0, "OVERFLOW after START");
    clear_query();
    active_tag = tag;
    query_open = 1'b1;
    running = 1'b1;
  endtask

  task automatic start_query(input logic [7:0] tag, input bit check_old, input bit clear = 1'b0);
    write_start(tag, clear);
    await_start(tag, check_old);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic drive_random_inputs();
    ing_valid = 4'($urandom);
    ing_data = {16{$urandom}};
    egr_ready = 2'($urandom);
    ahb_hsel = 1'($urandom);
    ahb_haddr = 12'($urandom);
    ahb_htrans = 2'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    ahb_hwdata = $urandom;
    hready_random = 1'($urandom);
    hready_from_bench = 1'b1;
  endtask

  task automatic drive_quiet_inputs();
    ing_valid = '0;
    egr_ready = '0;
    ahb_drive_idle();
    hready_from_bench = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
  endtask

  function automatic void forget_core_state();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_presenting[lane] = 1'b0;
      ingress_fire[lane] = 1'b0;
      lane_wait[lane] = 0;
      lane_accepted[lane] = 0;
    end
    egress_fire[0] = 1'b0;
    egress_fire[1] = 1'b0;
    egress_waiting[0] = 1'b0;
    egress_waiting[1] = 1'b0;
    clear_tallies();
    clear_query();
    query_open = 1'b0;
    running = 1'b0;
    epoch_overflow_base = 0;
    for (int edge_type = 0; edge_type < 256; edge_type++) begin
      pred_model[edge_type] = '0;
      pred_previous[edge_type] = '0;
      pred_changing[edge_type] = 1'b0;
    end
  endfunction

  function automatic void forget_fabric_state();
    irq_enable = 1'b0;
    pred_staged = '0;
  endfunction

  // The core window closes at the next START. Until then no lane may take an
  // edge and no vertex may leave after the fourth clk edge of the reset.
  realtime core_reset_time;
  realtime core_release_time;

  task automatic assert_core_reset();
    @(posedge clk);
    #(random_phase(clk_period));
    rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_edges = 0;
    core_window = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_time = $realtime;
    forget_core_state();
  endtask

  // The fabric side follows each edge of rst_n within five hclk cycles
  task automatic wait_fabric_view(input realtime edge_time);
    while ($realtime < edge_time + 5.0 * hclk_period) begin
      @(negedge hclk);
    end
  endtask

  task automatic pulse_core_reset(input int edges);
    assert_core_reset();
    repeat (edges) @(posedge clk);
    #(random_phase(clk_period));
    release_core_reset();
  endtask

  // hresetn comes from the hclk domain within the bus input delay, so it
  // changes 0.4 of a period after a rising edge. Release is called right
  // after a rising edge, so that an address phase driven at the next
  // falling edge meets the first edge after the reset.
  task automatic assert_fabric_reset();
    @(posedge hclk);
    #(0.4 * hclk_period);
    hresetn = 1'b0;
    fabric_reset_edges = 0;
    fabric_window = 1'b1;
  endtask

  task automatic release_fabric_reset();
    #(0.4 * hclk_period);
    hresetn = 1'b1;
    fabric_window = 1'b0;
    forget_fabric_state();
  endtask

  task automatic pulse_fabric_reset(input int edges);
    assert_fabric_reset();
    repeat (edges) @(posedge hclk);
    release_fabric_reset();
  endtask

  // Outputs of the slave from the first hclk edge of its reset
  always @(negedge hclk) begin
    if (fabric_window && fabric_reset_edges >= 1 && hresetn === 1'b0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0 || ahb_irq !== 1'b0) begin
        report_error($sformatf("AHB outputs in fabric reset: hreadyout %b hresp %b hrdata %08h irq %b",
                               ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq));
      end
    end
  end

  // Both resets from time zero, with random inputs until shortly before
  // release, then both released at their minimum lengths
  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    drive_random_inputs();
    core_reset_edges = 0;
    core_window = 1'b1;
    fork
      begin
        repeat (RST_N_MIN) @(posedge clk);
        #(random_phase(clk_period));
        rst_n = 1'b1;
      end
      begin
        repeat (HRESETN_MIN) @(posedge hclk);
        #(0.4 * hclk_period);
        hresetn = 1'b1;
      end
      begin
        repeat (RST_N_MIN - 4) begin
          @(negedge clk);
          drive_random_inputs();
        end
        drive_quiet_inputs();
      end
    join
    forget_core_state();
    forget_fabric_state();
    driver_on = 1'b1;
    repeat (2) @(posedge hclk);
    monitors_on = 1'b1;
    wait_init_done();
    read_configuration();
  endtask

  task automatic read_configuration();
    logic [31:0] value;
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    reg_read(REG_CONFIG, value);
    num_slices = int'(value[3:0]);
    if (num_slices < 6 || num_slices > MAX_SLICES) begin
      report_error($sformatf("CONFIG reads %08h", value));
      num_slices = MAX_SLICES;
    end
  endtask

  task automatic set_irq_enable(input bit value);
    reg_write(REG_IRQ_ENABLE, {31'h0, value});
    irq_enable = value;
  endtask

  task automatic expect_irq(input bit value, input int limit, input string where);
    int waited;
    waited = 0;
    while (ahb_irq !== value && waited < limit) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_irq !== value) begin
      report_error($sformatf("%s: ahb_irq is %b, expected %b", where, ahb_irq, value));
    end
  endtask

  task automatic idle_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // =========================================================================
  // Traffic patterns
  // =========================================================================

  // Random edges from a pool, with stale tags, types of every state,
  // clustered buckets and lanes that pause
  logic [63:0] pool [$];
  int          pool_types [$];

  task automatic fill_pool(input int uniform, input int clusters, input int per_cluster);
    pool.delete();
    repeat (uniform) begin
      pool.push_back(fresh_id());
    end
    // A cluster spreads over two buckets of each table, eight slots in all
    repeat (clusters) begin
      int slice;
      logic [7:0] h1 [2];
      logic [7:0] h2 [2];
      slice = $urandom_range(num_slices - 1, 0);
      foreach (h1[index]) begin
        h1[index] = 8'($urandom);
        h2[index] = 8'($urandom);
      end
      repeat (per_cluster) begin
        pool.push_back(fresh_id_in(slice, 1'b1, h1[$urandom_range(1, 0)], 1'b1, h2[$urandom_range(1, 0)]));
      end
    end
  endtask

  function automatic edge_record_t pool_edge(int stale_percent);
    edge_record_t record;
    logic [7:0] tag;
    int edge_type;
    window_t window;
    logic [47:0] timestamp;
    tag = active_tag;
    if ($urandom_range(99, 0) < stale_percent) begin
      tag = active_tag + 8'($urandom_range(255, 1));
    end
    edge_type = pool_types[$urandom_range(pool_types.size() - 1, 0)];
    window = pred_model[edge_type];
    if (pred_changing[edge_type] && $urandom_range(1, 0) == 1) begin
      window = pred_previous[edge_type];
    end
    timestamp = random_timestamp();
    if (window.enable && $urandom_range(99, 0) < 80) begin
      timestamp = window.low + 48'($urandom_range(1000, 0));
      if (timestamp > window.high || timestamp < window.low) begin
        timestamp = window.high;
      end
    end
    record = record_model::make_edge(pool[$urandom_range(pool.size() - 1, 0)], edge_type, timestamp, tag);
    // An edge that either entry might decide carries an ID of its own
    if (pred_changing[edge_type] && tag == active_tag &&
        record_model::window_pass(pred_previous[edge_type], timestamp) != record_model::window_pass(pred_model[edge_type], timestamp)) begin
      record.id = fresh_id();
    end
    return record;
  endfunction

  task automatic send_random_traffic(input int edges, input int stale_percent);
    for (int count = 0; count < edges; count++) begin
      send($urandom_range(3, 0), pool_edge(stale_percent));
    end
  endtask

  // A window that passes most timestamps near its low end
  function automatic window_t narrow_window();
    window_t window;
    window.enable = 1'b1;
    window.low = {16'($urandom), $urandom};
    window.high = window.low + 48'($urandom_range(1500, 200));
    return window;
  endfunction

  // Most edges pass: two of six picks take the narrow window, one a
  // disabled entry and one a type never loaded
  task automatic open_standard_query(input logic [7:0] tag, input bit clear = 1'b0);
    pool_types.delete();
    pool_types.push_back(1);
    pool_types.push_back(1);
    pool_types.push_back(1);
    pool_types.push_back(2);
    pool_types.push_back(3);
    pool_types.push_back(250);
    load_predicate(1, full_window());
    load_predicate(2, narrow_window());
    load_predicate(3, '0);
    start_query(tag, 1'b1, clear);
  endtask

  // =========================================================================
  // Test: sustained workload
  // =========================================================================

  task automatic test_workload();
    int target;
    int new_count;
    int edges;
    logic [63:0] sent [$];
    logic [63:0] id;
    real edges_per_cycle;
    longint cycles;
    longint kicks;
    longint stash;
    longint overflows;
    realtime start_time;

    load_predicate(4, full_window());
    start_query(8'h5a, 1'b0);
    clear_counters();

    // Half the edges carry a new uniform ID, the rest repeat earlier ones
    target = (7 * SLICE_CAPACITY * num_slices + 5) / 10;
    new_count = 0;
    edges = 0;
    while (new_count < target) begin
      if (sent.size() == 0 || $urandom_range(1, 0) == 1) begin
        id = fresh_id();
        sent.push_back(id);
        new_count++;
      end else begin
        id = sent[$urandom_range(sent.size() - 1, 0)];
      end
      send(edges % 4, record_model::make_edge(id, 4, random_timestamp(), 8'h5a));
      edges++;
    end

    // Repeats fill the last cycle, so every lane carries the same count and
    // the figure is not cut by a partly filled final cycle
    while (edges % 4 != 0) begin
      id = sent[$urandom_range(sent.size() - 1, 0)];
      send(edges % 4, record_model::make_edge(id, 4, random_timestamp(), 8'h5a));
      edges++;
    end

    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;
    first_offer_cycle = -1;
    window_accepted = 0;
    window_stalls = 0;
    start_time = $realtime;
    wait_lanes_idle(DRAIN_LIMIT);
    cycles = last_accept_cycle - first_offer_cycle + 1;
    edges_per_cycle = real'(window_accepted) / real'(cycles);
    $display("FIGURE edges_per_cycle %0.3f", edges_per_cycle);
    $display("FIGURE ingress_stall_cycles %0d", window_stalls);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    note($sformatf("%0d edges, %0d new IDs over %0d cycles", window_accepted, target, cycles));

    drain_and_check("workload");
    read_counter(COUNT_KICKS, kicks);
    read_counter(COUNT_STASH, stash);
    read_counter(COUNT_OVERFLOWS, overflows);
    note($sformatf("kicks per new ID %0.3f, stash inserts %0d, overflows %0d",
                   real'(kicks) / real'(target), stash, overflows));
  endtask

  // =========================================================================
  // Test: idle latency and the register map
  // =========================================================================

  task automatic test_register_map();
    logic [31:0] status;
    logic [31:0] pattern;

    expect_register(REG_ID, '1, ID_VALUE, "ID");
    if (ahb_wait_states != 1) begin
      report_error($sformatf("fabric read took %0d wait states, expected 1", ahb_wait_states));
    end
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(REG_CONFIG, 32'hffff_ffff);
    expect_register(REG_CONFIG, '1, {8'h0, 8'(MERGE_DEPTH), 8'(LANE_DEPTH), 8'(num_slices)}, "CONFIG after a write");

    // Reserved bits read as 0
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    irq_enable = 1'b1;
    expect_register(REG_IRQ_ENABLE, '1, 32'h1, "IRQ_ENABLE");
    set_irq_enable(1'b0);
    expect_register(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE");
    expect_register(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS");
    reg_write(REG_PRED_LOW_HI, 32'hffff_ffff);
    expect_register(REG_PRED_LOW_HI, '1, 32'h0000_ffff, "PRED_LOW_HI");

    // An address phase while another slave holds hready low is not taken
    @(negedge hclk);
    hready_random = 1'b0;
    hready_from_bench = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_hsize = 3'd2;
    repeat (3) begin
      @(negedge hclk);
      ahb_hwdata = 32'h1;
    end
    ahb_drive_idle();
    @(negedge hclk);
    hready_from_bench = 1'b0;
    expect_register(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after an address phase with hready low");

    // A selected IDLE transfer changes nothing
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_IRQ_ENABLE;
    @(negedge hclk);
    ahb_hwdata = 32'h1;
    ahb_drive_idle();
    expect_register(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after an IDLE transfer");

    // Staging registers back to back, writes then reads
    pattern = $urandom;
    ahb_request.delete();
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_LOW_LO,  pattern});
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_LOW_HI,  32'h0000_a5c3});
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_HIGH_LO, ~pattern});
    ahb_request.push_back({1'b0, 1'b1, 3'd2, REG_PRED_HIGH_HI, 32'h0000_3c5a});
    ahb_request.push_back({1'b1, 1'b0, 3'd2, REG_PRED_LOW_LO,  32'h0});
    ahb_request.push_back({1'b1, 1'b0, 3'd2, REG_PRED_LOW_HI,  32'h0});
    ahb_request.push_back({1'b1, 1'b0, 3'd2, REG_PRED_HIGH_LO, 32'h0});
    ahb_request.push_back({1'b1, 1'b0, 3'd2, REG_PRED_HIGH_HI, 32'h0});
    ahb_request.push_back({1'b1, 1'b0, 3'd2, REG_ID,           32'h0});
    ahb_execute();
    if (ahb_aborted || ahb_response_error.size() != 9 || ahb_response_error.or()) begin
      report_error("back-to-back staging accesses failed");
    end else begin
      if (ahb_response_data[4] != pattern || ahb_response_data[5][15:0] != 16'ha5c3 ||
          ahb_response_data[6] != ~pattern || ahb_response_data[7][15:0] != 16'h3c5a ||
          ahb_response_data[8] != ID_VALUE) begin
        report_error($sformatf("back-to-back reads returned %08h %08h %08h %08h %08h", ahb_response_data[4],
                               ahb_response_data[5], ahb_response_data[6], ahb_response_data[7],
                               ahb_response_data[8]));
      end
    end
    pred_staged.low = {16'ha5c3, pattern};
    pred_staged.high = {16'h3c5a, ~pattern};

    // Core registers
    expect_register(REG_CTRL, '1, '0, "CTRL");
    expect_register(REG_PRED_WRITE, '1, '0, "PRED_WRITE");
    read_status(status);
    reg_write(REG_STATUS, ~status);
    expect_register(REG_STATUS, '1, status, "STATUS after a write");
    expect_register(REG_OVERFLOW, '1, '0, "OVERFLOW");
    for (int slice = 0; slice < num_slices; slice++) begin
      expect_register(REG_OVERFLOW_ID + 12'(8 * slice), '1, '0, "OVERFLOW_ID_LO");
      expect_register(REG_OVERFLOW_ID + 12'(8 * slice + 4), '1, '0, "OVERFLOW_ID_HI");
    end
    expect_error(1'b0, REG_OVERFLOW_ID + 12'(8 * num_slices), 3'd2);
    expect_error(1'b0, REG_OVERFLOW_ID + 12'(8 * num_slices + 4), 3'd2);
    expect_error(1'b0, REG_COUNT + 12'(8 * COUNTERS), 3'd2);
    expect_error(1'b0, REG_COUNT + 12'(8 * COUNTERS + 4), 3'd2);

    // Unmapped addresses and sizes other than a word
    expect_error(1'b0, 12'h020, 3'd2);
    expect_error(1'b1, 12'h0fc, 3'd2);
    expect_error(1'b0, 12'h1fc, 3'd2);
    expect_error(1'b0, 12'h300, 3'd2);
    expect_error(1'b1, 12'hffc, 3'd2);
    expect_error(1'b0, REG_ID, 3'd0);
    expect_error(1'b0, REG_ID + 12'h2, 3'd2);
    expect_error(1'b1, REG_IRQ_ENABLE + 12'h1, 3'd2);
    expect_error(1'b0, REG_STATUS + 12'h2, 3'd2);
    expect_error(1'b0, REG_STATUS, 3'd1);
    expect_error(1'b1, REG_IRQ_ENABLE, 3'd0);
    expect_register(REG_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after a byte write");
    expect_error(1'b1, REG_PRED_WRITE, 3'd1);
  endtask

  task automatic test_idle_latency();
    longint worst;
    longint latency;
    edge_record_t record;

    test_register_map();
    load_predicate(9, full_window());
    start_query(8'h21, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int trial = 0; trial < 2; trial++) begin
        idle_clk(40);
        record = record_model::make_edge(fresh_id(), 9, random_timestamp(), 8'h21);
        latency_armed = 1'b1;
        latency_end_cycle = -1;
        last_accept_cycle = -1;
        send(lane, record);
        wait_drain("idle latency");
        latency = latency_end_cycle - last_accept_cycle;
        if (latency_end_cycle < 0 || last_accept_cycle < 0) begin
          report_error($sformatf("lane %0d: no vertex for the single edge", lane));
        end else if (latency > worst) begin
          worst = latency;
        end
        note($sformatf("lane %0d: %0d cycles from ingress transfer to egress transfer", lane, latency));
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      report_error($sformatf("idle latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT));
    end
    check_counters("idle latency");
  endtask

  // =========================================================================
  // Test: duplicates and bucket hazards
  // =========================================================================

  task automatic send_same_cycle(input edge_record_t records [4]);
    wait_lanes_idle(DRAIN_LIMIT);
    for (int lane = 0; lane < 4; lane++) begin
      send(lane, records[lane]);
    end
  endtask

  task automatic test_duplicates();
    edge_record_t records [4];
    logic [63:0] ids [8];
    logic [7:0] h1;
    logic [7:0] h2;
    int slice;

    load_predicate(7, full_window());
    start_query(8'h33, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;

    // One ID on all four lanes in one cycle
    repeat (4) begin
      logic [63:0] id;
      id = fresh_id();
      foreach (records[lane]) begin
        records[lane] = record_model::make_edge(id, 7, random_timestamp(), 8'h33);
      end
      send_same_cycle(records);
    end

    // One ID on four lanes where only some edges pass their predicate
    repeat (4) begin
      logic [63:0] id;
      id = fresh_id();
      foreach (records[lane]) begin
        records[lane] = record_model::make_edge(id, $urandom_range(1, 0) == 1 ? 7 : 200, random_timestamp(), 8'h33);
      end
      send_same_cycle(records);
    end

    // One ID twice in a row on a lane, then on two lanes
    repeat (3) begin
      logic [63:0] id;
      int lane;
      id = fresh_id();
      lane = $urandom_range(3, 0);
      wait_lanes_idle(DRAIN_LIMIT);
      send(lane, record_model::make_edge(id, 7, 48'h1, 8'h33));
      send(lane, record_model::make_edge(id, 7, 48'h2, 8'h33));
      send((lane + 1) % 4, record_model::make_edge(id, 7, 48'h3, 8'h33));
    end
    drain_and_check("same ID");

    // Two IDs of one bucket in consecutive cycles, by table A, B and both
    for (int shape = 0; shape < 3; shape++) begin
      repeat (4) begin
        slice = $urandom_range(num_slices - 1, 0);
        h1 = 8'($urandom);
        h2 = 8'($urandom);
        ids[0] = fresh_id_in(slice, shape != 1, h1, shape != 0, h2);
        ids[1] = fresh_id_in(slice, shape != 1, h1, shape != 0, h2);
        wait_lanes_idle(DRAIN_LIMIT);
        send(0, record_model::make_edge(ids[0], 7, 48'h10, 8'h33));
        send(0, record_model::make_edge(ids[1], 7, 48'h11, 8'h33));
        send(0, record_model::make_edge(ids[0], 7, 48'h12, 8'h33));
        send(0, record_model::make_edge(ids[1], 7, 48'h13, 8'h33));
      end
    end
    drain_and_check("one bucket");

    // Five IDs of one bucket pair: four fill it from four lanes in one
    // cycle, their repeats follow at once, and the fifth starts a kick
    // while the first writes may still be queued
    repeat (4) begin
      slice = $urandom_range(num_slices - 1, 0);
      h1 = 8'($urandom);
      h2 = 8'($urandom);
      foreach (ids[index]) begin
        ids[index] = fresh_id_in(slice, 1'b1, h1, 1'b1, h2);
      end
      wait_lanes_idle(DRAIN_LIMIT);
      for (int lane = 0; lane < 4; lane++) begin
        send(lane, record_model::make_edge(ids[lane], 7, 48'h20, 8'h33));
        send(lane, record_model::make_edge(ids[lane], 7, 48'h21, 8'h33));
        send(lane, record_model::make_edge(ids[4 + lane], 7, 48'h22, 8'h33));
        send(lane, record_model::make_edge(ids[lane ^ 1], 7, 48'h23, 8'h33));
        send(lane, record_model::make_edge(ids[4 + (lane ^ 2)], 7, 48'h24, 8'h33));
      end
      drain_and_check("bucket pair");
    end

    // Bucket addressing of every slice and every h1 and h2 bit. Five IDs
    // share one bucket of a table and split over two buckets of the other
    // that differ in that bit alone, so they fit without a kick unless the
    // two buckets are one.
    start_query(8'h35, 1'b1);
    clear_counters();
    for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
      bit used_h1 [256];
      bit used_h2 [256];
      for (int hash_bit = 0; hash_bit < 16; hash_bit++) begin
        logic [7:0] other;
        do begin
          h1 = 8'($urandom);
          h2 = 8'($urandom);
          other = hash_bit < 8 ? h1 ^ (8'h1 << hash_bit) : h2 ^ (8'h1 << (hash_bit - 8));
        end while (used_h1[h1] || used_h2[h2] || (hash_bit < 8 ? used_h1[other] : used_h2[other]));
        used_h1[h1] = 1'b1;
        used_h2[h2] = 1'b1;
        if (hash_bit < 8) begin
          used_h1[other] = 1'b1;
        end else begin
          used_h2[other] = 1'b1;
        end
        for (int index = 0; index < 5; index++) begin
          logic [63:0] id;
          if (index < 3) begin
            id = fresh_id_in(slice_index, 1'b1, h1, 1'b1, h2);
          end else if (hash_bit < 8) begin
            id = fresh_id_in(slice_index, 1'b1, other, 1'b1, h2);
          end else begin
            id = fresh_id_in(slice_index, 1'b1, h1, 1'b1, other);
          end
          send((slice_index + index) % 4, record_model::make_edge(id, 7, 48'h30, 8'h35));
          send((slice_index + index + 1) % 4, record_model::make_edge(id, 7, 48'h31, 8'h35));
        end
      end
    end
    drain_and_check("bucket addressing");
    begin
      longint kicks;
      read_counter(COUNT_KICKS, kicks);
      if (kicks != 0) begin
        report_error($sformatf("%0d kicks where every ID had a free slot", kicks));
      end
    end

    // Kick chains that evict IDs whose writes may still be queued. Repeats
    // of four IDs that fill their own bucket pair read all four banks, so
    // queued writes wait, and the group is sent again at once.
    for (int round = 0; round < 4; round++) begin
      logic [63:0] background [4];
      logic [63:0] group [12];
      start_query(8'h36 + 8'(round), 1'b1);
      slice = $urandom_range(num_slices - 1, 0);
      h1 = 8'($urandom);
      h2 = 8'($urandom);
      foreach (background[index]) begin
        background[index] = fresh_id_in(slice, 1'b1, h1, 1'b1, h2);
        send(index, record_model::make_edge(background[index], 7, 48'h40, active_tag));
      end
      drain_and_check("background of a slice");
      h1 = h1 ^ 8'($urandom_range(255, 1));
      h2 = h2 ^ 8'($urandom_range(255, 1));
      foreach (group[index]) begin
        group[index] = fresh_id_in(slice, 1'b1, h1, 1'b1, h2);
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 0; index < 12; index++) begin
          send(round % 4, record_model::make_edge(group[index], 7, 48'h41, active_tag));
          for (int lane = 1; lane < 4; lane++) begin
            send((round + lane) % 4, record_model::make_edge(background[$urandom_range(3, 0)], 7, 48'h42,
                                                             active_tag));
          end
        end
      end
      drain_and_check("kicks against queued writes");
    end

    // Kicks that evict a slot whose write is still queued, with x in either
    // bank of table A and p3 in either bank of table B
    for (int phase = 0; phase < 4; phase++) begin
      queued_eviction_round(8'h38 + 8'(phase), phase);
    end

    // Random repeats from a small clustered pool, with pauses on both sides
    pool_types.delete();
    pool_types.push_back(7);
    fill_pool(40, 6, 10);
    lane_valid_percent = 70;
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 60;
    send_random_traffic(2500, 0);
    wait_lanes_idle(DRAIN_LIMIT);
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("random repeats");

    // The next query takes every ID again
    start_query(8'h34, 1'b1);
    send_random_traffic(600, 0);
    drain_and_check("second query");
  endtask

  // A chain that overwrites a slot must drop the queued write to it, or
  // that write lands later and loses the ID moved in. In each slice z and x
  // go back to back into the free slots of two half-full buckets of table A
  // (occupants u and y, two inserts apart), so that both writes queue for
  // one bank, and repeats that read both banks of table A hold them there
  // until the trigger kicks. The victim p3 moves to bucket f and must evict
  // x, the occupant with a free slot in its other bucket, while the write of
  // x still waits behind that of z. Repeats of every ID then find a lost one.
  // The four phases put x and p3 in each pair of banks.
  task automatic queued_eviction_round(input logic [7:0] tag, input int phase);
    logic [63:0] stored [$];
    int          stored_lane [$];
    logic [63:0] live [MAX_SLICES][7];
    longint      kicks_before;
    longint      kicks;

    load_predicate(0, full_window());
    start_query(tag, 1'b1);
    bucket_model::clear();
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;

    for (int slice = 0; slice < num_slices; slice++) begin
      logic [7:0] spare_a [$];
      logic [7:0] spare_b [$];
      logic [7:0] ax1;
      logic [7:0] a4;
      logic [7:0] f;
      logic [7:0] az;
      logic [7:0] a0;
      logic [7:0] e;
      logic [7:0] bx;
      logic [7:0] by;
      logic [7:0] bz;
      logic [7:0] b0;
      logic [7:0] p1;
      logic [63:0] p1_id;
      logic [63:0] p2_id;
      int lane;
      int first;
      int p3_bank;
      int trailing;
      lane = slice % 4;
      first = stored.size();
      for (int address = 0; address < 256; address++) begin
        spare_a.push_back(8'(address));
        spare_b.push_back(8'(address));
      end
      spare_a.shuffle();
      spare_b.shuffle();
      ax1 = spare_a.pop_back();
      a4 = spare_a.pop_back();
      f = spare_a.pop_back();
      az = spare_a.pop_back();
      a0 = spare_a.pop_back();
      e = spare_b.pop_back();
      bx = spare_b.pop_back();
      by = spare_b.pop_back();
      bz = spare_b.pop_back();
      b0 = spare_b.pop_back();
      p1 = spare_b.pop_back();

      // Settled part: bx one free slot, a4 and by full, y and u, b0 full
      // with p3 (other bucket f) and p4, a0 full. The pointer steps once per
      // insert from 0 at the query start, and the trigger's victim is in its
      // bank. An insert ahead of y and u (phases 2 and 3) moves x and z to
      // bank 0, one ahead of p3 (odd phases) moves p3 to the other bank of
      // b0, and inserts at the end bring the pointer to the bank of p3.
      repeat (phase / 2) begin
        stored.push_back(send_placed(lane, slice, spare_a.pop_back(), e, TABLE_A));
      end
      stored.push_back(send_placed(lane, slice, ax1, e, TABLE_A));
      stored.push_back(send_placed(lane, slice, ax1, bx, TABLE_B));
      stored.push_back(send_placed(lane, slice, a4, e, TABLE_A));
      stored.push_back(send_placed(lane, slice, a4, bx, TABLE_A));
      stored.push_back(send_placed(lane, slice, a4, by, TABLE_B));
      stored.push_back(send_placed(lane, slice, a4, by, TABLE_B));
      stored.push_back(send_placed(lane, slice, f, by, TABLE_A));
      stored.push_back(send_placed(lane, slice, a4, bz, TABLE_B));
      stored.push_back(send_placed(lane, slice, az, by, TABLE_A));
      repeat (phase % 2) begin
        stored.push_back(send_placed(lane, slice, spare_a.pop_back(), e, TABLE_A));
      end
      p3_bank = 2 + (stored.size() - first) % 2;
      stored.push_back(send_placed(lane, slice, f, b0, TABLE_B));
      stored.push_back(send_placed(lane, slice, a4, b0, TABLE_B));
      p1_id = send_placed(lane, slice, a0, p1, TABLE_A);
      p2_id = send_placed(lane, slice, a0, bx, TABLE_A);
      stored.push_back(p1_id);
      stored.push_back(p2_id);

      // z and x are two more inserts before the trigger
      trailing = ((p3_bank - (stored.size() - first) - 2) % 4 + 4) % 4;
      repeat (trailing) begin
        stored.push_back(send_placed(lane, slice, spare_a.pop_back(), e, TABLE_A));
      end
      repeat (stored.size() - stored_lane.size()) begin
        stored_lane.push_back(lane);
      end

      // Live part: z, x, repeats, trigger, repeats
      live[slice][0] = fresh_id_in(slice, 1'b1, az, 1'b1, bz);
      live[slice][1] = fresh_id_in(slice, 1'b1, f, 1'b1, bx);
      live[slice][2] = p1_id;
      live[slice][3] = p2_id;
      live[slice][4] = fresh_id_in(slice, 1'b1, a0, 1'b1, b0);
      live[slice][5] = p1_id;
      live[slice][6] = p2_id;
      if (bucket_model::place(slice, az, bz) != TABLE_A || bucket_model::place(slice, f, bx) != TABLE_A) begin
        report_error($sformatf("bench: z or x of slice %0d does not go to table A", slice));
      end
    end
    drain_and_check("settled part of the queued evictions");
    read_counter(COUNT_KICKS, kicks_before);

    // Each slice takes its live part from one lane, one edge a cycle
    for (int slice = 0; slice < num_slices; slice++) begin
      foreach (live[slice][index]) begin
        send(slice % 4, record_model::make_edge(live[slice][index], 7, 48'h60, tag));
      end
      stored.push_back(live[slice][0]);
      stored.push_back(live[slice][1]);
      stored.push_back(live[slice][4]);
      repeat (3) begin
        stored_lane.push_back(slice % 4);
      end
    end
    drain_and_check("queued evictions");

    // Two kicks a slice show that the chain took p3 and then x. Any other
    // count means that the round missed its case, or that the chain chose
    // the wrong victim.
    read_counter(COUNT_KICKS, kicks);
    if (kicks - kicks_before != 2 * num_slices) begin
      report_error($sformatf("queued evictions, phase %0d: %0d kicks in %0d slices, expected %0d", phase,
                             kicks - kicks_before, num_slices, 2 * num_slices));
    end

    foreach (stored[index]) begin
      send(stored_lane[index], record_model::make_edge(stored[index], 7, 48'h61, tag));
    end
    drain_and_check("repeats after the queued evictions");
  endtask

  // =========================================================================
  // Test: kicks, stash and overflow
  // =========================================================================

  task automatic test_overflow();
    logic [63:0] group [13];
    logic [63:0] dropped;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    longint kicks;
    longint stash;
    longint overflows;
    int slice;
    logic [7:0] h1;
    logic [7:0] h2;
    bit found;
    longint vertices;

    set_irq_enable(1'b1);
    load_predicate(0, full_window());
    start_query(8'h44, 1'b1);
    clear_counters();
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;

    // Thirteen IDs of one slice sharing both buckets: four fill the table,
    // eight fill the stash after four kicks each, the last overflows
    slice = $urandom_range(num_slices - 1, 0);
    h1 = 8'($urandom);
    h2 = 8'($urandom);
    foreach (group[index]) begin
      group[index] = fresh_id_in(slice, 1'b1, h1, 1'b1, h2);
    end
    for (int index = 0; index < 12; index++) begin
      send(index % 4, record_model::make_edge(group[index], 0, 48'h100, 8'h44));
    end
    drain_and_check("table and stash filled");
    read_counter(COUNT_KICKS, kicks);
    read_counter(COUNT_STASH, stash);
    read_counter(COUNT_OVERFLOWS, overflows);
    if (kicks != 8 * MAX_KICKS || stash != STASH_DEPTH || overflows != 0) begin
      report_error($sformatf("after 12 IDs in one bucket pair: kicks %0d stash %0d overflows %0d, expected %0d %0d 0",
                             kicks, stash, overflows, 8 * MAX_KICKS, STASH_DEPTH));
    end
    expect_register(REG_OVERFLOW, '1, '0, "OVERFLOW before the stash is full");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS before the stash is full");
    expect_irq(1'b0, 1, "stash not full");

    // Every one of them is found again, in the table or the stash
    vertices = tally_emitted;
    for (int index = 11; index >= 0; index--) begin
      send(index % 4, record_model::make_edge(group[index], 0, 48'h101, 8'h44));
    end
    drain_and_check("repeats of a full stash");
    if (tally_emitted != vertices) begin
      report_error($sformatf("%0d of the 12 stored IDs left again", tally_emitted - vertices));
    end
    expect_register(REG_OVERFLOW, '1, '0, "OVERFLOW after repeats of a full stash");

    // The thirteenth is stored and one victim is dropped
    send(2, record_model::make_edge(group[12], 0, 48'h102, 8'h44));
    drain_and_check("overflow");
    read_counter(COUNT_KICKS, kicks);
    read_counter(COUNT_OVERFLOWS, overflows);
    if (kicks != 9 * MAX_KICKS || overflows != 1) begin
      report_error($sformatf("after the 13th ID: kicks %0d overflows %0d, expected %0d and 1", kicks, overflows,
                             9 * MAX_KICKS));
    end
    expect_register(REG_OVERFLOW, '1, 32'(1) << slice, "OVERFLOW after the stash overflowed");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after the stash overflowed");
    expect_irq(1'b1, 16, "overflow with the interrupt enabled");
    reg_read(REG_OVERFLOW_ID + 12'(8 * slice), low);
    reg_read(REG_OVERFLOW_ID + 12'(8 * slice + 4), high);
    dropped = {high, low};
    found = 1'b0;
    for (int index = 0; index < 12; index++) begin
      found |= dropped == group[index];
    end
    if (!found) begin
      report_error($sformatf("OVERFLOW_ID(%0d) reads %016h, not one of the 12 stored IDs", slice, dropped));
    end
    for (int other = 0; other < num_slices; other++) begin
      if (other != slice) begin
        expect_register(REG_OVERFLOW_ID + 12'(8 * other), '1, '0, "OVERFLOW_ID_LO of a slice without overflow");
      end
    end

    // The new ID stays, the dropped one is not in the set any more
    send(1, record_model::make_edge(group[12], 0, 48'h103, 8'h44));
    drain_and_check("stored 13th ID");
    send(3, record_model::make_edge(dropped, 0, 48'h104, 8'h44));
    drain_and_check("dropped ID sent again");
    if (emit_count[dropped] != 2) begin
      report_error($sformatf("dropped ID %016h left %0d times, expected twice", dropped, emit_count[dropped]));
    end

    // Its insert drops another victim, which OVERFLOW_ID now holds
    read_counter(COUNT_OVERFLOWS, overflows);
    if (overflows != 2) begin
      report_error($sformatf("overflow counter reads %0d after a second drop, expected 2", overflows));
    end
    reg_read(REG_OVERFLOW_ID + 12'(8 * slice), low);
    reg_read(REG_OVERFLOW_ID + 12'(8 * slice + 4), high);
    found = 1'b0;
    for (int index = 0; index < 13; index++) begin
      found |= {high, low} == group[index];
    end
    if (!found || {high, low} == dropped) begin
      report_error($sformatf("OVERFLOW_ID(%0d) reads %016h after a second drop, first drop was %016h", slice,
                             {high, low}, dropped));
    end

    // Interrupt enable masks the level, START clears the cause
    set_irq_enable(1'b0);
    expect_irq(1'b0, 4, "interrupt disabled");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS with the interrupt disabled");
    set_irq_enable(1'b1);
    expect_irq(1'b1, 4, "interrupt enabled again");

    // A fabric reset clears the enable and the interrupt, not the status
    pulse_fabric_reset(HRESETN_MIN);
    expect_irq(1'b0, 2, "after a fabric reset");
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS kept through a fabric reset");
    expect_register(REG_IRQ_ENABLE, '1, '0, "IRQ_ENABLE after a fabric reset");
    set_irq_enable(1'b1);
    expect_irq(1'b1, 4, "interrupt enabled after a fabric reset");
    start_query(8'h45, 1'b1);
    expect_irq(1'b0, 16, "after START");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS after START");
    expect_register(REG_OVERFLOW_ID + 12'(8 * slice), '1, '0, "OVERFLOW_ID_LO after START");
    expect_register(REG_OVERFLOW_ID + 12'(8 * slice + 4), '1, '0, "OVERFLOW_ID_HI after START");

    // The cleared set takes the whole group again
    for (int index = 0; index < 13; index++) begin
      send(index % 4, record_model::make_edge(group[index], 0, 48'h105, 8'h45));
    end
    drain_and_check("group in a new query");
    read_overflow_bits(value);
    if (value != 32'(1) << slice) begin
      report_error($sformatf("OVERFLOW reads %08h after the group again, expected slice %0d", value, slice));
    end

    // A second slice fills its stash from all lanes at once
    start_query(8'h46, 1'b1);
    slice = (slice + 1) % num_slices;
    h1 = 8'($urandom);
    h2 = 8'($urandom);
    foreach (group[index]) begin
      group[index] = fresh_id_in(slice, 1'b1, h1, 1'b1, h2);
    end
    for (int index = 0; index < 13; index++) begin
      send(index % 4, record_model::make_edge(group[index], 0, 48'h106, 8'h46));
      send((index + 1) % 4, record_model::make_edge(group[index], 0, 48'h107, 8'h46));
    end
    drain_and_check("second slice");
    expect_register(REG_OVERFLOW, '1, 32'(1) << slice, "OVERFLOW of the second slice");
    expect_irq(1'b1, 16, "second slice overflow");

    // Every slot of every slice filled without a kick. A group of eight IDs
    // takes buckets z and x of table A and y and w of table B: four IDs of
    // (z, y) fill z and y, then two of (x, y) must go to x and two of (z, w)
    // to w. Groups never share a bucket, and the second round swaps the
    // halves of the addresses, so every bucket of every slice is once an x
    // and once a w.
    for (int round = 0; round < 2; round++) begin
      logic [63:0] later [$];
      start_query(8'h49 + 8'(round), 1'b1);
      clear_counters();
      for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
        logic [7:0] order_a [256];
        logic [7:0] order_b [256];
        foreach (order_a[index]) begin
          order_a[index] = 8'(index);
          order_b[index] = 8'(index);
        end
        order_a.shuffle();
        order_b.shuffle();
        for (int group_index = 0; group_index < 128; group_index++) begin
          logic [7:0] z;
          logic [7:0] x;
          logic [7:0] y;
          logic [7:0] w;
          z = round == 0 ? order_a[2 * group_index] : order_a[2 * group_index + 1];
          x = round == 0 ? order_a[2 * group_index + 1] : order_a[2 * group_index];
          y = round == 0 ? order_b[2 * group_index] : order_b[2 * group_index + 1];
          w = round == 0 ? order_b[2 * group_index + 1] : order_b[2 * group_index];
          for (int index = 0; index < 4; index++) begin
            send((group_index + index) % 4, record_model::make_edge(fresh_id_in(slice_index, 1'b1, z, 1'b1, y), 0,
                                                                   48'h10a, active_tag));
          end
          later.push_back(fresh_id_in(slice_index, 1'b1, x, 1'b1, y));
          later.push_back(fresh_id_in(slice_index, 1'b1, x, 1'b1, y));
          later.push_back(fresh_id_in(slice_index, 1'b1, z, 1'b1, w));
          later.push_back(fresh_id_in(slice_index, 1'b1, z, 1'b1, w));
        end
      end
      drain_and_check("half of every table filled");
      foreach (later[index]) begin
        send(index % 4, record_model::make_edge(later[index], 0, 48'h10b, active_tag));
      end
      drain_and_check("every table filled");
      read_counter(COUNT_KICKS, kicks);
      if (kicks != 0) begin
        report_error($sformatf("%0d kicks while filling every slot, where each ID had a free slot", kicks));
      end
      foreach (later[index]) begin
        if (index % 8 == round) begin
          send(index % 4, record_model::make_edge(later[index], 0, 48'h10c, active_tag));
        end
      end
      drain_and_check("repeats in full tables");
    end

    // Every slice fills its stash, four at a time side by side, and the last
    // IDs of four slices meet in one cycle
    start_query(8'h47, 1'b1);
    clear_counters();
    begin
      logic [63:0] groups [MAX_SLICES][13];
      logic [31:0] all_bits;
      all_bits = '0;
      for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
        all_bits[slice_index] = 1'b1;
        h1 = 8'($urandom);
        h2 = 8'($urandom);
        for (int index = 0; index < 13; index++) begin
          groups[slice_index][index] = fresh_id_in(slice_index, 1'b1, h1, 1'b1, h2);
        end
      end
      for (int index = 0; index < 12; index++) begin
        for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
          send(slice_index % 4, record_model::make_edge(groups[slice_index][index], 0, 48'h108, 8'h47));
        end
      end
      drain_and_check("every stash filled");
      wait_lanes_idle(DRAIN_LIMIT);
      for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
        send(slice_index % 4, record_model::make_edge(groups[slice_index][12], 0, 48'h109, 8'h47));
      end
      drain_and_check("every slice overflowed");
      read_counter(COUNT_KICKS, kicks);
      read_counter(COUNT_STASH, stash);
      read_counter(COUNT_OVERFLOWS, overflows);
      if (kicks != num_slices * 9 * MAX_KICKS || stash != num_slices * STASH_DEPTH || overflows != num_slices) begin
        report_error($sformatf("all slices: kicks %0d stash %0d overflows %0d, expected %0d %0d %0d", kicks, stash,
                               overflows, num_slices * 9 * MAX_KICKS, num_slices * STASH_DEPTH, num_slices));
      end
      expect_register(REG_OVERFLOW, '1, all_bits, "OVERFLOW with every slice overflowed");
      for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
        reg_read(REG_OVERFLOW_ID + 12'(8 * slice_index), low);
        reg_read(REG_OVERFLOW_ID + 12'(8 * slice_index + 4), high);
        found = 1'b0;
        for (int index = 0; index < 12; index++) begin
          found |= {high, low} == groups[slice_index][index];
        end
        if (!found) begin
          report_error($sformatf("OVERFLOW_ID(%0d) reads %016h, not one of its 12 stored IDs", slice_index,
                                 {high, low}));
        end
      end
    end
    start_query(8'h48, 1'b1);
    expect_irq(1'b0, 16, "after START with every slice overflowed");
    for (int slice_index = 0; slice_index < num_slices; slice_index++) begin
      expect_register(REG_OVERFLOW_ID + 12'(8 * slice_index), '1, '0, "OVERFLOW_ID_LO after START");
      expect_register(REG_OVERFLOW_ID + 12'(8 * slice_index + 4), '1, '0, "OVERFLOW_ID_HI after START");
    end

    // Victim choice. With even padding the alternating side starts each
    // chain at the occupant that must stay, so x moves only if its free
    // other bucket is seen, and padding 2 tests each address in the table
    // that padding 0 does not. With padding 1 the side starts at x.
    victim_choice_round(8'h4b, 0);
    victim_choice_round(8'h4c, 1);
    victim_choice_round(8'h4d, 2);
  endtask

  // =========================================================================
  // Test: victim choice in a kick chain
  // =========================================================================

  // Sends a fresh ID of the slice on the lane, after checking that the
  // balanced choice puts it in the planned table
  function automatic logic [63:0] send_placed(int lane, int slice, logic [7:0] h1, logic [7:0] h2, int planned);
    logic [63:0] id;
    int placed;
    id = fresh_id_in(slice, 1'b1, h1, 1'b1, h2);
    placed = bucket_model::place(slice, h1, h2);
    if (placed != planned) begin
      report_error($sformatf("bench: ID %016h of slice %0d (h1 %02h h2 %02h) goes to table %0d, planned %0d", id,
                             slice, h1, h2, placed, planned));
    end
    send(lane, record_model::make_edge(id, 0, 48'h120, active_tag));
    return id;
  endfunction

  // A group takes five buckets of table A and four of table B in one slice.
  // The trigger ID finds its buckets a0 and b0 full. A victim from a0 moves
  // to b1, a victim from b0 to a1, and each of those is full with one
  // occupant (x) whose other bucket has a free slot at address k and one (y)
  // whose other bucket is full. The chain must move x, so every group costs
  // exactly two kicks whichever victim the pointer picks. Address k runs over
  // all 256 addresses across the slices, and bit 1 of the pointer at the
  // trigger decides in which table it is tested.
  task automatic victim_choice_round(input logic [7:0] tag, input int padding);
    logic [63:0] trigger [$];
    int          trigger_lane [$];
    logic [63:0] stored [$];
    int          stored_lane [$];
    longint      built_kicks;
    longint      kicks;
    longint      stash;
    longint      overflows;
    longint      vertices;

    start_query(tag, 1'b1);
    clear_counters();
    bucket_model::clear();
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;

    // Groups of a slice go in order on one lane, so each insert sees the
    // ones before it
    for (int slice = 0; slice < num_slices; slice++) begin
      logic [7:0] spare_a [$];
      logic [7:0] spare_b [$];
      logic [7:0] empty_b;
      int lane;
      lane = slice % 4;
      for (int address = 0; address < 256; address++) begin
        if (address % num_slices != slice) begin
          spare_a.push_back(8'(address));
          spare_b.push_back(8'(address));
        end
      end
      spare_a.shuffle();
      spare_b.shuffle();
      empty_b = spare_b.pop_back();
      repeat (padding) begin
        stored.push_back(send_placed(lane, slice, spare_a.pop_back(), empty_b, TABLE_A));
        stored_lane.push_back(lane);
      end

      // A tie goes to table A. Had the first ID taken a slot of B[tie_b],
      // the four that follow would find only three free slots.
      repeat (4) begin
        logic [7:0] tie_a;
        logic [7:0] tie_b;
        logic [7:0] pair_a;
        tie_a = spare_a.pop_back();
        tie_b = spare_b.pop_back();
        pair_a = spare_a.pop_back();
        stored.push_back(send_placed(lane, slice, tie_a, tie_b, TABLE_A));
        stored.push_back(send_placed(lane, slice, pair_a, tie_b, TABLE_A));
        stored.push_back(send_placed(lane, slice, pair_a, tie_b, TABLE_B));
        stored.push_back(send_placed(lane, slice, pair_a, tie_b, TABLE_A));
        stored.push_back(send_placed(lane, slice, pair_a, tie_b, TABLE_B));
        repeat (5) begin
          stored_lane.push_back(lane);
        end
      end
      for (int k = slice; k < 256; k += num_slices) begin
        logic [7:0] a0;
        logic [7:0] a1;
        logic [7:0] ay;
        logic [7:0] aq;
        logic [7:0] b0;
        logic [7:0] b1;
        logic [7:0] by;
        logic [63:0] group [$];
        a0 = spare_a.pop_back();
        a1 = spare_a.pop_back();
        ay = spare_a.pop_back();
        aq = spare_a.pop_back();
        b0 = spare_b.pop_back();
        b1 = spare_b.pop_back();
        by = spare_b.pop_back();

        // One free slot at k in each table
        group.push_back(send_placed(lane, slice, 8'(k), empty_b, TABLE_A));
        group.push_back(send_placed(lane, slice, aq, empty_b, TABLE_A));
        group.push_back(send_placed(lane, slice, aq, 8'(k), TABLE_B));

        // ay and by full
        group.push_back(send_placed(lane, slice, ay, empty_b, TABLE_A));
        group.push_back(send_placed(lane, slice, ay, by, TABLE_B));
        group.push_back(send_placed(lane, slice, ay, by, TABLE_A));
        group.push_back(send_placed(lane, slice, ay, by, TABLE_B));

        // b1 holds x (other bucket A[k]) and y (A[ay]), a1 holds x (B[k])
        // and y (B[by])
        group.push_back(send_placed(lane, slice, 8'(k), b1, TABLE_B));
        group.push_back(send_placed(lane, slice, ay, b1, TABLE_B));
        group.push_back(send_placed(lane, slice, a1, 8'(k), TABLE_A));
        group.push_back(send_placed(lane, slice, a1, by, TABLE_A));

        // a0 and b0 full, with victims bound for b1 and a1
        group.push_back(send_placed(lane, slice, a0, b1, TABLE_A));
        group.push_back(send_placed(lane, slice, a0, b1, TABLE_A));
        group.push_back(send_placed(lane, slice, a1, b0, TABLE_B));
        group.push_back(send_placed(lane, slice, a1, b0, TABLE_B));

        foreach (group[index]) begin
          stored.push_back(group[index]);
          stored_lane.push_back(lane);
        end
        trigger.push_back(fresh_id_in(slice, 1'b1, a0, 1'b1, b0));
        trigger_lane.push_back(lane);
      end
    end
    drain_and_check("victim choice groups");
    read_counter(COUNT_KICKS, built_kicks);
    if (built_kicks != 0) begin
      report_error($sformatf("%0d kicks while building the victim choice groups, where each ID had a free slot",
                             built_kicks));
    end

    foreach (trigger[index]) begin
      send(trigger_lane[index], record_model::make_edge(trigger[index], 0, 48'h121, tag));
    end
    drain_and_check("victim choice");
    read_counter(COUNT_KICKS, kicks);
    read_counter(COUNT_STASH, stash);
    read_counter(COUNT_OVERFLOWS, overflows);
    kicks -= built_kicks;
    if (kicks != 2 * trigger.size() || stash != 0 || overflows != 0) begin
      report_error($sformatf("victim choice: kicks %0d stash %0d overflows %0d for %0d chains, expected %0d 0 0",
                             kicks, stash, overflows, trigger.size(), 2 * trigger.size()));
    end

    // Every ID is still found after the moves
    vertices = tally_emitted;
    foreach (stored[index]) begin
      send(stored_lane[index], record_model::make_edge(stored[index], 0, 48'h122, tag));
    end
    foreach (trigger[index]) begin
      send(trigger_lane[index], record_model::make_edge(trigger[index], 0, 48'h123, tag));
    end
    drain_and_check("repeats after the victim choice");
    if (tally_emitted != vertices) begin
      report_error($sformatf("%0d IDs left again after the victim choice chains", tally_emitted - vertices));
    end
  endtask

  // =========================================================================
  // Test: predicates and tags
  // =========================================================================

  task automatic send_window_probes(input int edge_type, input window_t window, input logic [7:0] tag);
    logic [47:0] points [$];
    points.push_back(window.low);
    points.push_back(window.high);
    points.push_back(window.low + (window.high - window.low) / 2);
    if (window.low != 0) begin
      points.push_back(window.low - 1);
      points.push_back(48'h0);
    end
    if (window.high != '1) begin
      points.push_back(window.high + 1);
      points.push_back('1);
    end
    foreach (points[index]) begin
      send($urandom_range(3, 0), record_model::make_edge(fresh_id(), edge_type, points[index], tag));
    end
  endtask

  task automatic test_predicates();
    window_t windows [4];
    window_t disabled;
    int types [4];
    logic [7:0] tag;
    disabled = '0;

    // Only one type loaded after reset: no other type passes
    windows[0] = random_window();
    load_predicate(5, windows[0]);
    tag = 8'h5e;
    start_query(tag, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;
    for (int count = 0; count < 400; count++) begin
      int edge_type;
      edge_type = $urandom_range(255, 0);
      if (edge_type == 5) begin
        edge_type = 6;
      end
      send(count % 4, record_model::make_edge(fresh_id(), edge_type, count % 2 == 1 ? windows[0].low : random_timestamp(), tag));
    end
    send_window_probes(5, windows[0], tag);
    drain_and_check("one type loaded");

    // Window edges, 48-bit limits and a disabled entry
    types = '{11, 12, 13, 14};
    windows[1] = '{enable: 1'b1, low: 48'h8000_0000_0000, high: 48'hffff_ffff_fffe};
    windows[2] = '{enable: 1'b1, low: 48'h0, high: 48'h0000_0001_0000};
    windows[3] = '{enable: 1'b1, low: 48'h1234_5678_9abc, high: 48'h1234_5678_9abc};
    for (int index = 1; index < 4; index++) begin
      load_predicate(types[index], windows[index]);
      send_window_probes(types[index], windows[index], tag);
    end
    load_predicate(14, full_window());
    send_window_probes(14, full_window(), tag);
    drain_and_check("window edges");
    load_predicate(14, disabled);
    send_window_probes(14, full_window(), tag);
    drain_and_check("disabled type");

    // Stale tags are dropped and counted
    for (int count = 0; count < 200; count++) begin
      send(count % 4, record_model::make_edge(fresh_id(), 5, windows[0].low, tag ^ 8'($urandom_range(255, 1))));
    end
    drain_and_check("stale tags");

    // Loads in traffic: types 21 and 22 change under way, 23 is rewritten
    // with its own window, and an unused type is loaded in between
    pool_types.delete();
    pool_types.push_back(5);
    pool_types.push_back(21);
    pool_types.push_back(22);
    pool_types.push_back(23);
    load_predicate(21, narrow_window());
    load_predicate(22, disabled);
    load_predicate(23, narrow_window());
    fill_pool(300, 0, 0);
    for (int round = 0; round < 3; round++) begin
      window_t next_21;
      window_t next_22;
      next_21 = narrow_window();
      next_22 = round == 1 ? disabled : narrow_window();
      announce_predicate(21, next_21);
      announce_predicate(22, next_22);
      lane_valid_percent = 85;
      send_random_traffic(300, 5);
      idle_clk($urandom_range(60, 10));
      write_predicate(21, next_21);
      load_predicate(99, random_window());
      write_predicate(22, next_22);
      write_predicate(23, pred_model[23]);
      wait_drain("loads in traffic");
      settle_predicates();
      send_window_probes(21, next_21, tag);
      send_window_probes(22, next_22.enable ? next_22 : next_21, tag);
      drain_and_check("after loads in traffic");
    end

    // A new tag drops the old one
    start_query(8'h5f, 1'b1);
    tag = 8'h5f;
    for (int count = 0; count < 100; count++) begin
      send(count % 4, record_model::make_edge(fresh_id(), 5, windows[0].high, count % 3 == 0 ? 8'h5e : tag));
    end
    drain_and_check("old tag after START");
  endtask

  // =========================================================================
  // Test: 48-bit windows and timestamps
  // =========================================================================

  // Windows whose bounds between them hold both values of every bit
  function automatic void pattern_windows(ref window_t windows [$]);
    window_t window;
    logic [47:0] base;
    window.enable = 1'b1;
    window.low = 48'h2aaa_aaaa_aaaa;
    window.high = 48'hd555_5555_5555;
    windows.push_back(window);
    window.low = 48'h5555_5555_5555;
    window.high = 48'haaaa_aaaa_aaaa;
    windows.push_back(window);
    window.low = 48'h8000_0000_0001;
    window.high = 48'hffff_ffff_fffe;
    windows.push_back(window);
    window.low = 48'h0000_0000_0001;
    window.high = 48'h7fff_ffff_fffe;
    windows.push_back(window);

    // Bounds that differ only in the upper 16 bits
    base = {16'h0, $urandom};
    window.low = base | 48'h0001_0000_0000;
    window.high = base | 48'hfffe_0000_0000;
    windows.push_back(window);
    window.low = base | 48'h8000_0000_0000;
    window.high = base | 48'h8001_0000_0000;
    windows.push_back(window);
  endfunction

  // One bit apart: bit b is clear in the low bound and set in the high one
  function automatic window_t bit_window(int bit_index);
    window_t window;
    logic [47:0] base;
    base = random_timestamp();
    window.enable = 1'b1;
    window.low = base & ~(48'h1 << bit_index);
    window.high = base | (48'h1 << bit_index);
    return window;
  endfunction

  // Both bounds, one step outside each, the middle, and each bound with
  // one upper bit flipped
  function automatic void window_points(window_t window, ref logic [47:0] points [$]);
    logic [47:0] upper_bit;
    points.delete();
    points.push_back(window.low);
    points.push_back(window.high);
    points.push_back(window.low + (window.high - window.low) / 2);
    if (window.low != '0) begin
      points.push_back(window.low - 1);
    end
    if (window.high != '1) begin
      points.push_back(window.high + 1);
    end
    upper_bit = 48'h1 << $urandom_range(47, 32);
    points.push_back(window.low ^ upper_bit);
    points.push_back(window.high ^ upper_bit);
  endfunction

  // Every point goes to every slice
  task automatic send_points_to_slices(input int edge_type, input window_t window, input logic [7:0] tag);
    logic [47:0] points [$];
    window_points(window, points);
    for (int slice = 0; slice < num_slices; slice++) begin
      foreach (points[index]) begin
        send($urandom_range(3, 0), record_model::make_edge(fresh_id_in(slice, 1'b0, 8'h0, 1'b0, 8'h0), edge_type,
                                                           points[index], tag));
      end
    end
  endtask

  task automatic test_timestamps();
    window_t windows [$];
    window_t window;
    int first_type;
    logic [7:0] tag;

    tag = 8'h71;
    start_query(tag, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;

    pattern_windows(windows);
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      windows.push_back(bit_window(bit_index));
    end
    repeat (4) begin
      windows.push_back(random_window());
    end
    first_type = 100;
    foreach (windows[index]) begin
      load_predicate(first_type + index, windows[index]);
    end
    foreach (windows[index]) begin
      send_points_to_slices(first_type + index, windows[index], tag);
    end
    drain_and_check("48-bit windows");

    // Upper bits of a disabled entry pass nothing
    window = windows[4];
    window.enable = 1'b0;
    load_predicate(first_type, window);
    send_points_to_slices(first_type, windows[4], tag);
    drain_and_check("disabled 48-bit window");
  endtask

  // =========================================================================
  // Test: SRAM test paths in scan mode
  // =========================================================================

  // With scan_mode = 1 and scan_en = 0 the engine runs on clk as usual, but
  // every SRAM wrapper replaces its read data. The predicate SRAM then gives
  // each edge the entry last written, whatever its type, the banks give a
  // lookup their write data in place of the stored IDs, and the frontier
  // FIFO gives zero.
  task automatic set_scan_mode(input bit value);
    @(negedge clk);
    scan_en = 1'b0;
    scan_mode = value;
    if (value) begin
      pred_table = pred_model;
    end else begin
      pred_model = pred_table;
    end
    @(negedge clk);
  endtask

  task automatic write_predicate_in_scan(input int edge_type, input window_t window);
    write_predicate(edge_type, window);
    pred_table[edge_type] = window;
    for (int any_type = 0; any_type < 256; any_type++) begin
      pred_model[any_type] = window;
    end
    // The entry reaches the slices through the configuration stages
    idle_clk(16);
  endtask

  // Paced to about half an edge a cycle, so that every new vertex passes
  // the frontier FIFO's bypass and none is read from its SRAM
  task automatic send_paced(input int percent);
    lane_valid_percent = percent;
    wait_lanes_idle(DRAIN_LIMIT);
    lane_valid_percent = 100;
  endtask

  task automatic scan_predicate_round(input logic [7:0] tag);
    window_t windows [$];
    window_t disabled;
    window_t table_entry;
    logic [47:0] points [$];

    // A functional entry that differs from every window written in scan mode
    table_entry = '{enable: 1'b1, low: 48'h0000_0000_0010, high: 48'h0000_0000_0020};
    load_predicate(40, table_entry);

    pattern_windows(windows);
    windows.push_back(bit_window($urandom_range(47, 32)));
    windows.push_back(random_window());
    disabled = full_window();
    disabled.enable = 1'b0;
    windows.push_back(disabled);

    set_scan_mode(1'b1);
    foreach (windows[index]) begin
      write_predicate_in_scan(40 + index % 3, windows[index]);
      window_points(windows[index].enable ? windows[index] : random_window(), points);
      for (int slice = 0; slice < num_slices; slice++) begin
        foreach (points[point]) begin
          send($urandom_range(3, 0), record_model::make_edge(fresh_id_in(slice, 1'b0, 8'h0, 1'b0, 8'h0),
                                                             $urandom_range(255, 0), points[point], tag));
        end
      end
      send_paced(12);
      drain_and_check($sformatf("scan mode, predicate window %0d", index));
    end

    // Back in functional mode the table answers again
    set_scan_mode(1'b0);
    window_points(table_entry, points);
    for (int slice = 0; slice < num_slices; slice++) begin
      foreach (points[point]) begin
        send($urandom_range(3, 0), record_model::make_edge(fresh_id_in(slice, 1'b0, 8'h0, 1'b0, 8'h0), 40,
                                                           points[point], tag));
      end
    end
    drain_and_check("functional mode after the predicate windows");
  endtask

  // IDs stored in functional mode are sent again in scan mode. No write to
  // a stored ID's slot is pending, so the banks' write data is never that
  // ID, every lookup misses and each ID leaves again.
  task automatic scan_bank_round(input logic [7:0] tag);
    logic [63:0] stored [$];
    int          stored_slice [$];

    start_query(tag, 1'b1);
    load_predicate(41, full_window());
    for (int slice = 0; slice < num_slices; slice++) begin
      repeat (8) begin
        stored.push_back(fresh_id_in(slice, 1'b0, 8'h0, 1'b0, 8'h0));
        stored_slice.push_back(slice);
      end
    end
    foreach (stored[index]) begin
      send(index % 4, record_model::make_edge(stored[index], 41, 48'h41, tag));
    end
    send_paced(12);
    drain_and_check("bank round, first copies");
    foreach (stored[index]) begin
      send(index % 4, record_model::make_edge(stored[index], 41, 48'h42, tag));
    end
    send_paced(12);
    drain_and_check("bank round, repeats in functional mode");

    set_scan_mode(1'b1);
    write_predicate_in_scan(41, full_window());
    foreach (stored[index]) begin
      expect_state.delete(stored[index]);
      emit_count.delete(stored[index]);
      send(index % 4, record_model::make_edge(stored[index], 41, 48'h43, tag));
    end
    send_paced(12);
    drain_and_check("bank round, repeats in scan mode");

    // Each ID now fills two slots, and functional lookups find it again
    set_scan_mode(1'b0);
    foreach (stored[index]) begin
      send(index % 4, record_model::make_edge(stored[index], 41, 48'h44, tag));
    end
    send_paced(12);
    drain_and_check("bank round, repeats back in functional mode");
  endtask

  // With egress held, each slice in turn backs up through its frontier
  // FIFO. The vertices that were read from its SRAM leave as ID 0 with the
  // query tag, and every other vertex leaves as sent.
  task automatic scan_frontier_round(input logic [7:0] tag);
    logic [63:0] sent [$];
    longint vertices_before;
    longint start;
    int missing;

    start_query(tag, 1'b1);
    set_scan_mode(1'b1);
    write_predicate_in_scan(42, full_window());
    zero_vertex_allowed = 1'b1;
    for (int slice = 0; slice < num_slices; slice++) begin
      sent.delete();
      egress_mode = EGRESS_HOLD;
      repeat (FRONTIER_IDS) begin
        sent.push_back(fresh_id_in(slice, 1'b0, 8'h0, 1'b0, 8'h0));
        send(sent.size() % 4, record_model::make_edge(sent[$], $urandom_range(255, 0), random_timestamp(), tag));
      end
      wait_lanes_idle(DRAIN_LIMIT);
      idle_clk(100);
      zero_vertex_count = 0;
      vertices_before = tally_emitted;
      egress_mode = EGRESS_ALWAYS;
      start = cycle;
      while (tally_emitted - vertices_before < FRONTIER_IDS && cycle - start < STALL_LIMIT) begin
        @(negedge clk);
      end
      idle_clk(QUIET_CYCLES);

      missing = 0;
      foreach (sent[index]) begin
        if (emit_count[sent[index]] == 0) begin
          missing++;
          emit_count[sent[index]] = 1;
          outstanding--;
        end
      end
      if (tally_emitted - vertices_before != FRONTIER_IDS || zero_vertex_count != missing) begin
        report_error($sformatf("slice %0d in scan mode: %0d vertices for %0d new IDs, %0d of them ID 0 for %0d not sent back",
                               slice, tally_emitted - vertices_before, FRONTIER_IDS, zero_vertex_count, missing));
      end
      if (zero_vertex_count == 0) begin
        report_error($sformatf("slice %0d in scan mode: no vertex read from the frontier SRAM left as ID 0", slice));
      end
      note($sformatf("slice %0d: %0d of %0d vertices left as ID 0", slice, zero_vertex_count, FRONTIER_IDS));
    end
    zero_vertex_allowed = 1'b0;
    set_scan_mode(1'b0);
    check_counters("frontier round");
  endtask

  task automatic test_sram_test_path();
    start_query(8'h81, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    scan_predicate_round(8'h81);
    scan_bank_round(8'h82);
    scan_frontier_round(8'h83);
  endtask

  // =========================================================================
  // Test: egress held off
  // =========================================================================

  localparam int SHARE_WINDOW = 400;
  // Each lane holds at most LANE_DEPTH edges on credit plus four in its skid,
  // head and dispatch registers, and gains three edges in every four cycles
  // while the slice serves the other lanes, so four cycles a place is ample.
  localparam int SHARE_FILL   = 4 * (LANE_DEPTH + 4);
  localparam int SHARE_EDGES  = (SHARE_FILL + SHARE_WINDOW) / 4 + 2 * (LANE_DEPTH + 4);

  // All four lanes full of edges for one slice at a time. Four IDs repeated
  // keep the slice taking an edge in every cycle without a kick, so the
  // round-robin must give each lane one transfer in four cycles at its port.
  task automatic lane_share_round(input logic [7:0] tag);
    logic [63:0] ids [4];
    int transfers [4];
    int wait_run [4];
    int longest_wait [4];

    start_query(tag, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    lane_valid_percent = 100;
    lane_gap = 0;

    for (int slice = 0; slice < num_slices; slice++) begin
      foreach (ids[index]) begin
        ids[index] = fresh_id_in(slice, 1'b0, 8'h0, 1'b0, 8'h0);
      end
      for (int count = 0; count < SHARE_EDGES; count++) begin
        for (int lane = 0; lane < 4; lane++) begin
          send(lane, record_model::make_edge(ids[(count + lane) % 4], 1, 48'ha, tag));
        end
      end
      idle_clk(SHARE_FILL);

      // Transfers at each rising edge, as the driver set them up
      for (int lane = 0; lane < 4; lane++) begin
        transfers[lane] = 0;
        wait_run[lane] = 0;
        longest_wait[lane] = 0;
      end
      repeat (SHARE_WINDOW) begin
        @(posedge clk);
        for (int lane = 0; lane < 4; lane++) begin
          if (ingress_fire[lane]) begin
            transfers[lane]++;
            wait_run[lane] = 0;
          end else if (lane_presenting[lane]) begin
            wait_run[lane]++;
            if (wait_run[lane] > longest_wait[lane]) begin
              longest_wait[lane] = wait_run[lane];
            end
          end
        end
      end

      note($sformatf("slice %0d, four lanes over %0d cycles: transfers %0d %0d %0d %0d, longest waits %0d %0d %0d %0d",
                     slice, SHARE_WINDOW, transfers[0], transfers[1], transfers[2], transfers[3], longest_wait[0],
                     longest_wait[1], longest_wait[2], longest_wait[3]));
      for (int lane = 0; lane < 4; lane++) begin
        if (transfers[lane] < SHARE_WINDOW / 4 - 1 || transfers[lane] > SHARE_WINDOW / 4 + 1) begin
          report_error($sformatf("slice %0d lane %0d moved %0d edges in %0d cycles, expected %0d +-1", slice, lane,
                                 transfers[lane], SHARE_WINDOW, SHARE_WINDOW / 4));
        end
        if (longest_wait[lane] > 3) begin
          report_error($sformatf("slice %0d lane %0d offered an edge for %0d cycles without a transfer, at most 3",
                                 slice, lane, longest_wait[lane]));
        end
      end
      drain_and_check($sformatf("lane share, slice %0d", slice));
    end
  endtask

  task automatic test_backpressure();
    longint vertices_before;
    longint accepted_before;
    longint start;
    longint drain_cycles;
    real rate;
    int held_stalls;

    load_predicate(1, full_window());
    start_query(8'h66, 1'b1);
    lane_valid_percent = 100;

    // Twice, so that every frontier fills again after it has drained. More
    // new IDs for every slice than its frontier, merge buffer and lane FIFOs
    // hold together.
    for (int round = 0; round < 2; round++) begin
      egress_mode = EGRESS_HOLD;
      for (int count = 0; count < (SLICE_CAPACITY / 4 + 80) * num_slices; count++) begin
        send(count % 4, record_model::make_edge(fresh_id_in(count % num_slices, 1'b0, 8'h0, 1'b0, 8'h0), 1, 48'h5,
                                                8'h66));
      end
      window_stalls = 0;
      vertices_before = tally_emitted;
      accepted_before = tally_accepted;
      idle_clk(round == 0 ? 2500 : 1200);
      held_stalls = int'(window_stalls);
      if (tally_emitted != vertices_before) begin
        report_error("vertices left while egress was held");
      end
      if (held_stalls < 500) begin
        report_error($sformatf("ingress stalled only %0d cycles with egress held", held_stalls));
      end
      // Each slice holds at least its frontier FIFO and merge buffer
      if (tally_accepted - accepted_before < num_slices * (SLICE_CAPACITY / 4 + MERGE_DEPTH)) begin
        report_error($sformatf("only %0d edges taken with egress held, the frontiers alone hold %0d",
                               tally_accepted - accepted_before, num_slices * (SLICE_CAPACITY / 4 + MERGE_DEPTH)));
      end
      note($sformatf("%0d edges taken and %0d still queued with egress held, %0d stall cycles",
                     tally_accepted - accepted_before, queued_edges(), held_stalls));

      // Both lanes busy while several slices hold vertices
      egress_mode = EGRESS_ALWAYS;
      idle_clk(20);
      egress_window_vertices = 0;
      start = cycle;
      idle_clk(300);
      drain_cycles = cycle - start;
      rate = real'(egress_window_vertices) / real'(drain_cycles);
      note($sformatf("egress drained at %0.3f vertices per cycle", rate));
      if (rate < 1.9) begin
        report_error($sformatf("egress drained %0.3f vertices per cycle with all slices loaded, expected 2", rate));
      end
      drain_and_check("egress held");
    end

    // Slow egress under load from every lane to every slice, so that each
    // lane FIFO stays full while its pointers go round
    for (int count = 0; count < 4000; count++) begin
      send(count % 4, record_model::make_edge(fresh_id_in((count / 4) % num_slices, 1'b0, 8'h0, 1'b0, 8'h0), 1,
                                              48'h9, 8'h66));
    end
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 40;
    wait_lanes_idle(DRAIN_LIMIT);
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("lane FIFOs full under slow egress");

    // One egress lane only, then both lanes toggling
    for (int count = 0; count < 600; count++) begin
      send(count % 4, record_model::make_edge(fresh_id(), 1, 48'h6, 8'h66));
    end
    egress_mode = EGRESS_LANE0;
    idle_clk(400);
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 30;
    idle_clk(400);
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("one egress lane");

    // Long holds on one slice with repeats behind them
    for (int count = 0; count < 400; count++) begin
      logic [63:0] id;
      id = fresh_id_in(2 % num_slices, 1'b0, 8'h0, 1'b0, 8'h0);
      send(count % 4, record_model::make_edge(id, 1, 48'h7, 8'h66));
      send((count + 2) % 4, record_model::make_edge(id, 1, 48'h8, 8'h66));
    end
    egress_mode = EGRESS_HOLD;
    idle_clk(1200);
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 50;
    wait_lanes_idle(DRAIN_LIMIT);
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("one slice held");

    // Each lane feeds a slice of its own, with a pause after every transfer
    // and egress held, so that every port register is empty when its lane
    // head stops and the next edge arrives behind a stopped head. The lanes
    // are identical, so each must take the same number of edges.
    start_query(8'h67, 1'b1);
    egress_mode = EGRESS_HOLD;
    lane_gap = 2;
    for (int lane = 0; lane < 4; lane++) begin
      lane_accepted[lane] = 0;
      for (int count = 0; count < SLICE_CAPACITY / 4 + 120; count++) begin
        send(lane, record_model::make_edge(fresh_id_in(lane, 1'b0, 8'h0, 1'b0, 8'h0), 1, 48'h9, 8'h67));
      end
    end
    idle_clk(3 * (SLICE_CAPACITY / 4 + 120));
    note($sformatf("edges taken with paced lanes and egress held: %0d %0d %0d %0d, %0d still queued", lane_accepted[0],
                   lane_accepted[1], lane_accepted[2], lane_accepted[3], queued_edges()));
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_accepted[lane] != lane_accepted[0]) begin
        report_error($sformatf("paced lane %0d took %0d edges with egress held, lane 0 took %0d", lane,
                               lane_accepted[lane], lane_accepted[0]));
      end
    end
    if (lanes_idle()) begin
      report_error("paced lanes took every edge with egress held");
    end
    lane_gap = 0;
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("paced lanes");

    // Four lanes sharing each slice in turn
    lane_share_round(8'h68);
  endtask

  // =========================================================================
  // Test: query start under load
  // =========================================================================

  task automatic test_query_start();
    logic [63:0] old_ids [$];
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit aborted;
    longint start;
    int heavy_slice;
    logic [7:0] h1;
    logic [7:0] h2;

    load_predicate(1, full_window());
    start_query(8'h71, 1'b1);
    lane_valid_percent = 100;
    egress_mode = EGRESS_HOLD;

    // One slice gets far more than its frontier holds, with colliding IDs so
    // that kicks are under way, and the other slices get a few each
    heavy_slice = $urandom_range(num_slices - 1, 0);
    h1 = 8'($urandom);
    h2 = 8'($urandom);
    for (int count = 0; count < 330; count++) begin
      logic [63:0] id;
      id = (count % 30 == 0) ? fresh_id_in(heavy_slice, 1'b1, h1, 1'b1, h2)
                             : fresh_id_in(heavy_slice, 1'b0, 8'h0, 1'b0, 8'h0);
      old_ids.push_back(id);
      send(count % 4, record_model::make_edge(id, 1, 48'h9, 8'h71));
    end
    for (int count = 0; count < 40 * num_slices; count++) begin
      logic [63:0] id;
      id = fresh_id();
      old_ids.push_back(id);
      send(count % 4, record_model::make_edge(id, 1, 48'ha, 8'h71));
      if (count % 5 == 0) begin
        send((count + 1) % 4, record_model::make_edge(id, 1, 48'hb, 8'h71));
      end
    end

    // Whatever the lanes still hold when the engine is full is withdrawn
    start = cycle;
    while (!lanes_idle() && cycle - start < 3000) begin
      idle_clk(1);
    end
    idle_clk(200);
    note($sformatf("%0d edges withdrawn from the lanes before START", queued_edges()));
    lanes_withdraw = 1'b1;
    idle_clk(2);

    // The START write completes with egress still held, BUSY stays up, and a
    // second START is refused
    write_start(8'h72);
    if (ahb_cycles > 100) begin
      report_error($sformatf("START took %0d hclk cycles with egress held", ahb_cycles));
    end
    ingress_closed = 1'b1;
    repeat (5) begin
      read_status(status);
      if (!status[STATUS_BUSY]) begin
        report_error($sformatf("STATUS reads %08h during the drain, BUSY expected", status));
      end
      idle_clk(50);
    end
    // Refused whole, so its counter clear has no effect either
    ahb_single(1'b1, REG_CTRL, ctrl_start(8'h73) | ctrl_clear_counters(8'h73), 3'd2, unused, error, aborted);
    if (!error) begin
      report_error("a second START while BUSY answered OKAY");
    end
    check_wait_states(REG_CTRL, 5, 7);

    // The old query drains with its own tag once egress is released
    ingress_closed = 1'b0;
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 70;
    await_start(8'h72, 1'b1);

    // The new query takes every old ID once more, repeats included
    egress_mode = EGRESS_ALWAYS;
    foreach (old_ids[index]) begin
      send(index % 4, record_model::make_edge(old_ids[index], 1, 48'hc, 8'h72));
      if (index % 3 == 0) begin
        send((index + 1) % 4, record_model::make_edge(old_ids[index], 1, 48'hd, 8'h71));
        send((index + 2) % 4, record_model::make_edge(old_ids[index], 1, 48'he, 8'h72));
      end
    end
    drain_and_check("new query");

    // A start right behind traffic with egress running
    send_burst_and_start(8'h74);
    send_burst_and_start(8'h75);

    // Starts written while every lane still offers edges, so that some are
    // on their way to the slices when the drain begins
    for (int trial = 0; trial < 6; trial++) begin
      logic [7:0] next_tag;
      next_tag = 8'h90 + 8'(trial);
      read_counter(COUNT_OVERFLOWS, overflows_before_start);
      egress_mode = trial % 2 == 0 ? EGRESS_ALWAYS : EGRESS_RANDOM;
      egress_ready_percent = 60;
      for (int count = 0; count < 600; count++) begin
        send(count % 4, record_model::make_edge(fresh_id(), 1, 48'h11, active_tag));
      end
      idle_clk($urandom_range(80, 10));
      start_window = 1'b1;
      reg_write(REG_CTRL, ctrl_start(next_tag));
      lanes_withdraw = 1'b1;
      idle_clk(2);
      start_window = 1'b0;
      running = 1'b0;
      egress_mode = EGRESS_ALWAYS;
      await_start(next_tag, 1'b1);
    end
    send_random_traffic(300, 0);
    drain_and_check("after starts under traffic");

    // A single edge offered at each clk cycle around a START, so that one of
    // them is still on its way into an otherwise empty engine when the
    // drain is judged. The new query must then take its ID as new.
    for (int delay = 0; delay < 24; delay++) begin
      logic [7:0] next_tag;
      logic [63:0] id;
      next_tag = 8'hb0 + 8'(delay);
      id = fresh_id();
      read_counter(COUNT_OVERFLOWS, overflows_before_start);
      egress_mode = EGRESS_ALWAYS;
      start_window = 1'b1;
      fork
        reg_write(REG_CTRL, ctrl_start(next_tag));
        begin
          idle_clk(delay);
          send(delay % 4, record_model::make_edge(id, 1, 48'h12, active_tag));
        end
      join
      idle_clk(4);
      lanes_withdraw = 1'b1;
      idle_clk(2);
      start_window = 1'b0;
      running = 1'b0;
      await_start(next_tag, delay == 23);
      send(delay % 4, record_model::make_edge(id, 1, 48'h13, next_tag));
    end
    drain_and_check("edges around a START");

    // Edges offered while a start drains the engine are refused
    for (int count = 0; count < 60; count++) begin
      send(count % 4, record_model::make_edge(fresh_id(), 1, 48'hf, active_tag));
    end
    egress_mode = EGRESS_HOLD;
    wait_lanes_idle(DRAIN_LIMIT);
    idle_clk(100);
    write_start(8'ha6);
    ingress_closed = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      send(lane, record_model::make_edge(fresh_id(), 1, 48'h10, 8'ha6));
    end
    idle_clk(200);
    lanes_withdraw = 1'b1;
    idle_clk(2);
    ingress_closed = 1'b0;
    egress_mode = EGRESS_ALWAYS;
    await_start(8'ha6, 1'b1);
    send_random_traffic(300, 0);
    drain_and_check("after a refused offer");
  endtask

  task automatic send_burst_and_start(input logic [7:0] tag);
    fill_pool(200, 4, 12);
    pool_types.delete();
    pool_types.push_back(1);
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 40;
    send_random_traffic(800, 3);
    wait_lanes_idle(DRAIN_LIMIT);
    start_query(tag, 1'b1);
    egress_mode = EGRESS_ALWAYS;
    send_random_traffic(200, 0);
    drain_and_check("burst before START");
  endtask

  // =========================================================================
  // Test: core reset
  // =========================================================================

  // An access whose address phase meets the first hclk edge after rst_n ends
  task automatic release_core_reset_with_access(input bit write, input logic [11:0] address,
                                                input logic [31:0] data, output logic [31:0] read_data,
                                                output bit error);
    bit aborted;
    fork
      ahb_single(write, address, data, 3'd2, read_data, error, aborted);
      begin
        @(negedge hclk);
        #(random_phase(hclk_period / 2.0));
        release_core_reset();
      end
    join
    if (aborted) begin
      report_error($sformatf("access to %03h in the first cycle after rst_n got no response", address));
    end
  endtask

  task automatic core_reset_in_traffic(input int iteration);
    logic [31:0] value;
    logic [31:0] staged;
    bit error;
    int length;

    set_irq_enable(1'b1);
    open_standard_query(8'h80 + 8'(iteration));
    staged = pred_staged.high[31:0];
    fill_pool(300, 3, 10);
    lane_valid_percent = 90;
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 70;
    send_random_traffic(3000, 5);
    idle_clk($urandom_range(400, 30));

    // Lanes keep offering edges through the reset
    length = iteration == 1 ? 60 : RST_N_MIN;
    assert_core_reset();
    fork
      begin
        repeat (length) @(posedge clk);
        #(random_phase(clk_period) / 2.0);
      end
      begin
        expect_register(REG_ID, '1, ID_VALUE, "ID with the core in reset");
        if (iteration == 1) begin
          expect_register(REG_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE with the core in reset");
          expect_register(REG_PRED_HIGH_LO, '1, staged, "PRED_HIGH_LO with the core in reset");
          wait_fabric_view(core_reset_time);
          expect_register(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS five hclk cycles into the core reset");
          expect_error(1'b0, REG_STATUS, 3'd2, 1, 1);
          expect_error(1'b1, REG_CTRL, 3'd2, 1, 1);
        end
      end
    join
    case (iteration)
      0: begin
        release_core_reset_with_access(1'b1, REG_PRED_WRITE, 32'h0000_0101, value, error);
        if (!error) begin
          report_error("PRED_WRITE in the first cycle after rst_n answered OKAY before INIT_DONE");
        end
      end
      1: begin
        release_core_reset_with_access(1'b0, REG_STATUS, '0, value, error);
        if (!error && value != 32'h0) begin
          report_error($sformatf("STATUS in the first cycle after rst_n reads %08h", value));
        end
      end
      default: begin
        release_core_reset_with_access(1'b0, REG_ID, '0, value, error);
        if (error || value != ID_VALUE) begin
          report_error($sformatf("ID in the first cycle after rst_n: error %b value %08h", error, value));
        end
      end
    endcase

    // Five hclk cycles on, core registers answer with their reset values, and
    // a counter clear is taken before INIT_DONE
    wait_fabric_view(core_release_time);
    expect_register(REG_STATUS, '1, '0, "STATUS five hclk cycles after rst_n rises");
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS five hclk cycles after rst_n rises");
    reg_write(REG_CTRL, ctrl_clear_counters(8'h0));
    wait_init_done();
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after the core reset");
    expect_register(REG_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE kept through the core reset");
    expect_register(REG_OVERFLOW, '1, '0, "OVERFLOW after the core reset");
    expect_register(REG_PRED_HIGH_LO, '1, staged, "PRED_HIGH_LO kept through the core reset");
    check_counters("after core reset");

    // Entries loaded before the reset are disabled again
    start_query(8'h88 + 8'(iteration), 1'b0);
    egress_mode = EGRESS_ALWAYS;
    for (int count = 0; count < 40; count++) begin
      send(count % 4, record_model::make_edge(fresh_id(), 1 + count % 3, random_timestamp(), 8'h88 + 8'(iteration)));
    end
    drain_and_check("entries after core reset");
  endtask

  // The core reset meets each hclk cycle of a START on its way to the core
  task automatic core_reset_in_transfer();
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit aborted;
    int length;

    load_predicate(1, full_window());
    core_window = 1'b0;
    ahb_single(1'b1, REG_CTRL, ctrl_start(8'h90), 3'd2, unused, error, aborted);
    if (error || aborted) begin
      report_error("START on an initialized engine was not answered with OKAY");
    end
    length = ahb_cycles + 2;
    note($sformatf("a write to the core takes %0d hclk cycles", ahb_cycles));
    for (int offset = 0; offset <= length; offset++) begin
      core_window = 1'b0;
      fork
        ahb_single(1'b1, REG_CTRL, ctrl_start(8'ha0 + 8'(offset)), 3'd2, unused, error, aborted);
        begin
          repeat (offset) @(posedge hclk);
          #(random_phase(hclk_period));
          rst_n = 1'b0;
          core_reset_edges = 0;
          core_window = 1'b1;
          repeat (RST_N_MIN) @(posedge clk);
          #(random_phase(clk_period));
          release_core_reset();
        end
      join
      if (aborted) begin
        report_error($sformatf("START hit by rst_n at hclk cycle %0d got no response", offset));
      end
      note($sformatf("rst_n at hclk cycle %0d of a START: %s", offset, error ? "refused" : "completed"));
      wait_init_done();
      read_status(status);
      if (status[STATUS_RUNNING] || status[STATUS_BUSY]) begin
        report_error($sformatf("START hit by rst_n at hclk cycle %0d was repeated: STATUS %08h", offset, status));
      end
    end
  endtask

  task automatic test_core_reset();
    for (int iteration = 0; iteration < 3; iteration++) begin
      core_reset_in_traffic(iteration);
    end
    core_reset_in_transfer();

    // Both resets together at their minimum lengths in traffic
    open_standard_query(8'hb0);
    fill_pool(200, 2, 10);
    lane_valid_percent = 100;
    egress_mode = EGRESS_RANDOM;
    send_random_traffic(1500, 0);
    idle_clk($urandom_range(300, 50));
    assert_fabric_reset();
    rst_n = 1'b0;
    core_reset_edges = 0;
    core_window = 1'b1;
    fork
      begin
        repeat (RST_N_MIN) @(posedge clk);
        #(random_phase(clk_period));
        release_core_reset();
      end
      begin
        repeat (HRESETN_MIN) @(posedge hclk);
        release_fabric_reset();
      end
    join
    wait_init_done();
    expect_register(REG_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after both resets");
    check_counters("after both resets");

    // Normal traffic afterwards
    open_standard_query(8'hb1);
    fill_pool(200, 2, 10);
    send_random_traffic(1200, 5);
    wait_lanes_idle(DRAIN_LIMIT);
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("traffic after both resets");
  endtask

  // =========================================================================
  // Test: fabric reset
  // =========================================================================

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] unused;
    bit error;
    bit aborted;
    int length;
    int trial_type [$];
    window_t trial_window [$];
    bit trial_done [$];
    logic [63:0] probe_ids [$];
    int probe_trial [$];

    set_irq_enable(1'b1);
    open_standard_query(8'hc0);
    fill_pool(400, 4, 10);
    lane_valid_percent = 90;
    egress_mode = EGRESS_RANDOM;
    egress_ready_percent = 80;
    send_random_traffic(4000, 5);
    idle_clk(200);

    // A fabric reset in traffic leaves the core alone. The slave must not
    // take the write that is offered throughout the reset.
    assert_fabric_reset();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h1;
    repeat (HRESETN_MIN - 1) @(posedge hclk);
    @(negedge hclk);
    ahb_drive_idle();
    @(posedge hclk);
    release_fabric_reset();

    // Transfers in the first cycle after the reset are taken as usual
    ahb_single(1'b0, REG_ID, '0, 3'd2, value, error, aborted);
    if (error || aborted || value != ID_VALUE) begin
      report_error($sformatf("ID read in the first cycle after hresetn: error %b value %08h", error, value));
    end
    check_wait_states(REG_ID, 1, 1);
    expect_register(REG_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after hresetn");
    expect_register(REG_PRED_LOW_LO, '1, '0, "PRED_LOW_LO after hresetn");
    read_status(value);
    if (!value[STATUS_RUNNING] || value[15:8] != 8'hc0) begin
      report_error($sformatf("STATUS after a fabric reset reads %08h, the core must keep its query", value));
    end
    wait_lanes_idle(DRAIN_LIMIT);
    egress_mode = EGRESS_ALWAYS;
    drain_and_check("traffic through hresetn");

    pattern = $urandom | 32'h1;
    pulse_fabric_reset(HRESETN_MIN);
    ahb_single(1'b1, REG_PRED_LOW_LO, pattern, 3'd2, unused, error, aborted);
    reg_read(REG_PRED_LOW_LO, value);
    if (error || aborted || value != pattern) begin
      report_error($sformatf("write in the first cycle after hresetn: error %b, left %08h, wrote %08h", error,
                             value, pattern));
    end
    pulse_fabric_reset(HRESETN_MIN);
    ahb_single(1'b0, REG_STATUS, '0, 3'd2, value, error, aborted);
    if (error || aborted || value[15:8] != 8'hc0 || !value[STATUS_RUNNING]) begin
      report_error($sformatf("STATUS in the first cycle after hresetn: error %b value %08h", error, value));
    end
    check_wait_states(REG_STATUS, 5, 7);

    // hresetn meets each hclk cycle of a PRED_WRITE on its way to the core.
    // Each trial uses a type of its own, disabled until then.
    stage_window(random_window());
    ahb_single(1'b1, REG_PRED_WRITE, {23'h0, 1'b1, 8'd120}, 3'd2, unused, error, aborted);
    pred_model[120] = pred_staged;
    length = ahb_cycles + 3;
    note($sformatf("a write to the core takes %0d hclk cycles", ahb_cycles));
    for (int offset = 0; offset <= length; offset++) begin
      window_t window;
      bit completed;
      window = narrow_window();
      stage_window(window);
      completed = 1'b0;
      fork
        begin
          ahb_single(1'b1, REG_PRED_WRITE, {23'h0, 1'b1, 8'(130 + offset)}, 3'd2, unused, error, aborted);
          completed = !aborted && !error;
        end
        begin
          repeat (offset) @(posedge hclk);
          pulse_fabric_reset(HRESETN_MIN);
        end
      join
      trial_type.push_back(130 + offset);
      trial_window.push_back(window);
      trial_done.push_back(completed);
      // Either the old entry (disabled) or the staged window holds
      pred_previous[130 + offset] = '0;
      pred_model[130 + offset] = window;
      pred_changing[130 + offset] = 1'b1;
      idle_clk(20);
    end

    // Probes: inside the window all or none pass, outside none may
    foreach (trial_type[trial]) begin
      window_t window;
      window = trial_window[trial];
      for (int point = 0; point < 3; point++) begin
        logic [63:0] id;
        id = fresh_id();
        probe_ids.push_back(id);
        probe_trial.push_back(trial);
        send(point, record_model::make_edge(id, trial_type[trial], window.low + 48'(point) * (window.high - window.low) / 2, 8'hc0));
      end
      send(3, record_model::make_edge(fresh_id(), trial_type[trial], window.low - 1, 8'hc0));
      send(3, record_model::make_edge(fresh_id(), trial_type[trial], window.high + 1, 8'hc0));
      send(3, record_model::make_edge(fresh_id(), trial_type[trial], 48'h0, 8'hc0));
    end
    drain_and_check("fabric reset in transfers");
    foreach (trial_type[trial]) begin
      int passed;
      passed = 0;
      foreach (probe_ids[index]) begin
        if (probe_trial[index] == trial && emit_count[probe_ids[index]] != 0) begin
          passed++;
        end
      end
      note($sformatf("hresetn at cycle %0d of PRED_WRITE: AHB %s, entry %s", trial,
                     trial_done[trial] ? "completed" : "cut", passed == 3 ? "written" : passed == 0 ? "unchanged" : "partial"));
      if (passed != 0 && passed != 3) begin
        report_error($sformatf("PRED_WRITE cut by hresetn at cycle %0d left a partial window (%0d of 3 probes)",
                               trial, passed));
      end
      if (trial_done[trial] && passed != 3) begin
        report_error($sformatf("PRED_WRITE at cycle %0d completed with OKAY but the entry was not written", trial));
      end
    end
  endtask

  // =========================================================================
  // Test: random mix
  // =========================================================================

  task automatic test_random();
    logic [7:0] tag;
    tag = 8'($urandom);
    set_irq_enable(1'b1);
    for (int query = 0; query < 4; query++) begin
      window_t next;
      int change_burst;
      tag = tag + 8'($urandom_range(20, 1));
      open_standard_query(tag, query == 1);
      fill_pool($urandom_range(400, 50), $urandom_range(8, 1), $urandom_range(14, 6));
      next = narrow_window();
      change_burst = $urandom_range(5, 0);
      if (change_burst < 4) begin
        announce_predicate(2, next);
      end
      for (int burst = 0; burst < 4; burst++) begin
        lane_valid_percent = $urandom_range(100, 30);
        egress_mode = $urandom_range(3, 0) == 0 ? EGRESS_HOLD : EGRESS_RANDOM;
        egress_ready_percent = $urandom_range(100, 20);
        send_random_traffic($urandom_range(600, 100), 5);
        idle_clk($urandom_range(300, 0));
        if (burst == change_burst) begin
          egress_mode = EGRESS_RANDOM;
          write_predicate(2, next);
        end
      end
      egress_mode = EGRESS_RANDOM;
      wait_lanes_idle(DRAIN_LIMIT);
      egress_mode = EGRESS_ALWAYS;
      drain_and_check("random query");
      settle_predicates();
      if (query == 2) begin
        clear_counters();
        check_counters("after CLEAR_COUNTERS");
      end
    end
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    cycle = 0;
    driver_seeded = 1'b0;
    ahb_pending = 1'b0;
    check_pending = 1'b0;
    lane_valid_percent = 100;
    egress_mode = EGRESS_ALWAYS;
    egress_ready_percent = 100;
    latency_armed = 1'b0;
    first_offer_cycle = -1;
    last_accept_cycle = -1;
    window_accepted = 0;
    window_stalls = 0;
    egress_window_vertices = 0;
    active_tag = '0;
    query_open = 1'b0;
    irq_enable = 1'b0;
    num_slices = MAX_SLICES;
    ahb_hwdata = '0;
    ahb_haddr = '0;
    ing_data = '0;
    forget_core_state();
    forget_fabric_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hash_model::build_dual_vectors();

    if (!(test_name inside {"workload", "idle_latency", "duplicates", "overflow", "predicates", "backpressure",
                            "query_start", "core_reset", "fabric_reset", "random", "timestamps",
                            "sram_test_path"})) begin
      report_error($sformatf("no test named %s", test_name));
      finish_run();
    end
    bring_up();
    note($sformatf("clk %0.3f ns, hclk %0.4f ns, %0d slices", clk_period, hclk_period, num_slices));
    -> test_start;
  end

  // Each test runs in a process of its own, which keeps every compiled
  // process small enough to build quickly

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "idle_latency") begin
      test_idle_latency();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "duplicates") begin
      test_duplicates();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "predicates") begin
      test_predicates();
      test_timestamps();
      test_sram_test_path();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "timestamps") begin
      test_timestamps();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "sram_test_path") begin
      test_sram_test_path();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "query_start") begin
      test_query_start();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    @(test_start);
    void'($urandom(seed));
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
