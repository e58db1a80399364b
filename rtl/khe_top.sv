// ===========================================================================
// khe_top.sv : k-hop expansion engine top level
// ===========================================================================

module khe_top #(
  parameter int NUM_SLICES = 8
) (
  input  logic                    clk,
  input  logic                    hclk,
  input  logic                    rst_n,
  input  logic                    hresetn,

  input  logic [3:0]              ing_valid,
  output logic [3:0]              ing_ready,
  input  logic [511:0]            ing_data,

  output logic [1:0]              egr_valid,
  input  logic [1:0]              egr_ready,
  output logic [143:0]            egr_data,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  // The slave ends every transfer alike, whatever its burst or protection
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_irq,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*NUM_SLICES:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2*NUM_SLICES:0]   scan_out
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // The slice is placed as a hardened block and takes no parameter from
  // here, so both levels read the depths from one package.
  localparam int LANE_DEPTH  = khe_config_pkg::LANE_DEPTH;
  localparam int MERGE_DEPTH = khe_config_pkg::MERGE_DEPTH;

  localparam int LANES        = 4;
  localparam int EDGE_WIDTH   = 120;
  localparam int SLICE_BITS   = $clog2(NUM_SLICES);
  localparam int RETURN_FLAGS = 14;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                          core_port_reset_n;
  logic                          core_reset_n;
  logic [NUM_SLICES-1:0]         slice_reset_n;
  logic                          fabric_reset_n;

  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0]              head_ready;
  logic [LANES*EDGE_WIDTH-1:0]   head_data;
  logic [LANES*SLICE_BITS-1:0]   head_slice;
  logic [LANES-1:0]              accept_event;
  logic [LANES-1:0]              tag_drop_event;
  logic [LANES-1:0]              stall_event;
  logic [LANES-1:0]              ingress_empty;

  logic [NUM_SLICES*LANES-1:0]   dispatch_mask;
  logic [LANES*EDGE_WIDTH-1:0]   dispatch_data;
  logic                          credits_full;

  logic [NUM_SLICES-1:0]         merge_credit;
  logic                          merge_empty;

  logic [NUM_SLICES*(LANES+1)-1:0] south_valid;
  logic [LANES*EDGE_WIDTH-1:0]     south_data;
  logic [NUM_SLICES*(LANES+1)-1:0] mid_valid;
  logic [LANES*EDGE_WIDTH-1:0]     mid_data;

  logic [NUM_SLICES*LANES-1:0]   credit_return;
  logic [NUM_SLICES-1:0]         vertex_valid;
  logic [NUM_SLICES*64-1:0]      vertex_data;
  logic [NUM_SLICES*6-1:0]       slice_event;
  logic [NUM_SLICES-1:0]         slice_idle;
  logic [NUM_SLICES-1:0]         slice_init_done;
  logic [NUM_SLICES-1:0]         slice_overflow;
  logic [NUM_SLICES*64-1:0]      slice_overflow_id;

  logic                          slice_clear;
  logic                          slice_pred_valid;
  logic [7:0]                    slice_pred_addr;
  logic [96:0]                   slice_pred_data;

  logic                          init_done;
  logic                          running;
  logic                          running_next;
  logic                          busy;
  logic [7:0]                    active_tag;
  logic                          clear_slices;
  logic                          start;
  logic [7:0]                    start_tag;
  logic                          clear_counters;
  logic                          pred_valid;
  logic [7:0]                    pred_addr;
  logic [96:0]                   pred_data;
  logic                          overflow_any;
  logic [9*48-1:0]               counter_value;

  logic                          register_write;
  logic [2:0]                    register_address;
  logic [31:0]                   register_rdata;
  logic [95:0]                   window;
  logic                          core_request;
  logic                          core_write;
  logic [9:0]                    core_address;
  logic                          core_done;
  logic                          core_error;
  logic [31:0]                   core_rdata;
  logic                          core_in_reset;

  logic                          request;
  logic [116:0]                  payload;
  logic                          acknowledge;
  logic                          response_error;
  logic [31:0]                   response_read_data;

  logic                          command_valid;
  logic                          command_write;
  logic [9:0]                    command_address;
  logic [9:0]                    command_write_data;
  logic [95:0]                   command_window;
  logic                          result_error;
  logic [31:0]                   result_read_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  khe_reset_ctrl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reset_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hresetn             (hresetn),
    .scan_mode           (scan_mode),
    .core_port_reset_n   (core_port_reset_n),
    .core_reset_n        (core_reset_n),
    .slice_reset_n       (slice_reset_n),
    .fabric_reset_n      (fabric_reset_n)
  );

  // ==========================================================================
  // Ingress lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ingress
    khe_ingress #(
      .NUM_SLICES (NUM_SLICES)
    ) u_ingress (
      .clk            (clk),
      .port_rst_n     (core_port_reset_n),
      .rst_n          (core_reset_n),
      .open_next      (running_next),
      .active_tag     (active_tag),
      .ing_valid      (ing_valid[lane]),
      .ing_ready      (ing_ready[lane]),
      .ing_data       (ing_data[lane*128 +: 128]),
      .head_valid     (head_valid[lane]),
      .head_ready     (head_ready[lane]),
      .head_data      (head_data[lane*EDGE_WIDTH +: EDGE_WIDTH]),
      .head_slice     (head_slice[lane*SLICE_BITS +: SLICE_BITS]),
      .accept_event   (accept_event[lane]),
      .tag_drop_event (tag_drop_event[lane]),
      .stall_event    (stall_event[lane]),
      .empty          (ingress_empty[lane])
    );
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  khe_dispatch #(
    .NUM_SLICES (NUM_SLICES),
    .LANE_DEPTH (LANE_DEPTH)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .head_valid    (head_valid),
    .head_ready    (head_ready),
    .head_data     (head_data),
    .head_slice    (head_slice),
    .credit_return (credit_return),
    .out_mask      (dispatch_mask),
    .out_data      (dispatch_data),
    .credits_full  (credits_full)
  );

  // ==========================================================================
  // Broadcast spine
  // ==========================================================================

  // Each slice takes its four lane valid bits and its merge credit
  khe_spine_stage #(
    .VALID_WIDTH (NUM_SLICES * (LANES + 1)),
    .DATA_WIDTH  (LANES * EDGE_WIDTH)
  ) u_broadcast_south (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .in_valid  ({merge_credit, dispatch_mask}),
    .in_data   (dispatch_data),
    .out_valid (south_valid),
    .out_data  (south_data)
  );

  khe_spine_stage #(
    .VALID_WIDTH (NUM_SLICES * (LANES + 1)),
    .DATA_WIDTH  (LANES * EDGE_WIDTH)
  ) u_broadcast_mid (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .in_valid  (south_valid),
    .in_data   (south_data),
    .out_valid (mid_valid),
    .out_data  (mid_data)
  );

  // Slice configuration
  khe_config_stage u_config_mid (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .in_clear       (clear_slices),
    .in_pred_valid  (pred_valid),
    .in_pred_addr   (pred_addr),
    .in_pred_data   (pred_data),
    .out_clear      (slice_clear),
    .out_pred_valid (slice_pred_valid),
    .out_pred_addr  (slice_pred_addr),
    .out_pred_data  (slice_pred_data)
  );

  // ==========================================================================
  // Slices and return spine
  // ==========================================================================

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic [LANES-1:0]        in_credit;
    logic                    out_valid;
    logic [63:0]             out_data;
    logic [5:0]              stat_event;
    logic                    stat_idle;
    logic                    stat_init_done;
    logic                    stat_overflow;
    logic [63:0]             stat_overflow_id;
    logic [RETURN_FLAGS-1:0] return_mid_valid;
    logic [63:0]             return_mid_data;
    logic [RETURN_FLAGS-1:0] return_south_valid;
    logic [63:0]             overflow_id_mid;

    khe_slice u_slice (
      .clk              (clk),
      .rst_n            (slice_reset_n[slice]),
      .in_valid         (mid_valid[slice*LANES +: LANES]),
      .in_data          (mid_data),
      .in_credit        (in_credit),
      .out_valid        (out_valid),
      .out_data         (out_data),
      .out_credit       (mid_valid[NUM_SLICES*LANES + slice]),
      .cfg_clear        (slice_clear),
      .cfg_pred_valid   (slice_pred_valid),
      .cfg_pred_addr    (slice_pred_addr),
      .cfg_pred_data    (slice_pred_data),
      .stat_event       (stat_event),
      .stat_idle        (stat_idle),
      .stat_init_done   (stat_init_done),
      .stat_overflow    (stat_overflow),
      .stat_overflow_id (stat_overflow_id),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .scan_in          (scan_in[2*slice +: 2]),
      .scan_out         (scan_out[2*slice +: 2])
    );

    khe_spine_stage #(
      .VALID_WIDTH (RETURN_FLAGS),
      .DATA_WIDTH  (64)
    ) u_return_mid (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .in_valid  ({stat_overflow, stat_init_done, stat_idle, stat_event, in_credit, out_valid}),
      .in_data   (out_data),
      .out_valid (return_mid_valid),
      .out_data  (return_mid_data)
    );

    khe_spine_stage #(
      .VALID_WIDTH (RETURN_FLAGS),
      .DATA_WIDTH  (64)
    ) u_return_south (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .in_valid  (return_mid_valid),
      .in_data   (return_mid_data),
      .out_valid (return_south_valid),
      .out_data  (vertex_data[slice*64 +: 64])
    );

    assign vertex_valid[slice]                  = return_south_valid[0];
    assign credit_return[slice*LANES +: LANES]  = return_south_valid[4:1];
    assign slice_event[slice*6 +: 6]            = return_south_valid[10:5];
    assign slice_idle[slice]                    = return_south_valid[11];
    assign slice_init_done[slice]               = return_south_valid[12];
    assign slice_overflow[slice]                = return_south_valid[13];

    // Overflow ID stages
    // The word changes only while the slice's overflow bit is set, and
    // once more when a clear takes the bit and the word to zero, so each
    // stage is clocked only while that bit is set at its input or output.
    khe_gated_register #(
      .WIDTH (64)
    ) u_overflow_id_mid (
      .clk     (clk),
      .rst_n   (core_reset_n),
      .scan_en (scan_en),
      .load    (stat_overflow || return_mid_valid[13]),
      .d       (stat_overflow_id),
      .q       (overflow_id_mid)
    );

    khe_gated_register #(
      .WIDTH (64)
    ) u_overflow_id_south (
      .clk     (clk),
      .rst_n   (core_reset_n),
      .scan_en (scan_en),
      .load    (return_mid_valid[13] || return_south_valid[13]),
      .d       (overflow_id_mid),
      .q       (slice_overflow_id[slice*64 +: 64])
    );
  end

  // ==========================================================================
  // Egress merge
  // ==========================================================================

  khe_egress_merge #(
    .NUM_SLICES  (NUM_SLICES),
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_egress_merge (
    .clk        (clk),
    .port_rst_n (core_port_reset_n),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .active_tag (active_tag),
    .push_valid (vertex_valid),
    .push_data  (vertex_data),
    .out_credit (merge_credit),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .empty      (merge_empty)
  );

  // ==========================================================================
  // Engine control and counters
  // ==========================================================================

  khe_engine_ctrl #(
    .NUM_SLICES (NUM_SLICES)
  ) u_engine_ctrl (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .slice_init_done (slice_init_done),
    .slice_idle      (slice_idle),
    .ingress_empty   (ingress_empty),
    .credits_full    (credits_full),
    .merge_empty     (merge_empty),
    .start           (start),
    .start_tag       (start_tag),
    .init_done       (init_done),
    .running         (running),
    .running_next    (running_next),
    .busy            (busy),
    .active_tag      (active_tag),
    .clear_slices    (clear_slices)
  );

  khe_counters #(
    .NUM_SLICES (NUM_SLICES)
  ) u_counters (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .clear          (clear_counters),
    .accept_event   (accept_event),
    .tag_drop_event (tag_drop_event),
    .stall_event    (stall_event),
    .slice_event    (slice_event),
    .counter_value  (counter_value)
  );

  // ==========================================================================
  // Core register file
  // ==========================================================================

  khe_core_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_core_regs (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_window     (command_window),
    .result_error       (result_error),
    .result_read_data   (result_read_data),
    .init_done          (init_done),
    .running            (running),
    .busy               (busy),
    .active_tag         (active_tag),
    .start              (start),
    .start_tag          (start_tag),
    .clear_counters     (clear_counters),
    .pred_valid         (pred_valid),
    .pred_addr          (pred_addr),
    .pred_data          (pred_data),
    .slice_overflow     (slice_overflow),
    .slice_overflow_id  (slice_overflow_id),
    .counter_value      (counter_value),
    .overflow_any       (overflow_any)
  );

  // ==========================================================================
  // Clock-domain crossing
  // ==========================================================================

  khe_cdc_core u_cdc_core (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .payload            (payload),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_window     (command_window),
    .result_error       (result_error),
    .result_read_data   (result_read_data)
  );

  khe_cdc_fabric u_cdc_fabric (
    .hclk               (hclk),
    .rst_n              (fabric_reset_n),
    .scan_en            (scan_en),
    .access_request     (core_request),
    .access_write       (core_write),
    .access_address     (core_address),
    .access_write_data  (ahb_hwdata[9:0]),
    .access_window      (window),
    .access_done        (core_done),
    .access_error       (core_error),
    .access_read_data   (core_rdata),
    .request            (request),
    .payload            (payload),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_reset_n       (core_reset_n),
    .core_in_reset      (core_in_reset)
  );

  // ==========================================================================
  // AHB slave and fabric registers
  // ==========================================================================

  khe_ahb_slave #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ahb_slave (
    .hclk             (hclk),
    .rst_n            (fabric_reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .register_write   (register_write),
    .register_address (register_address),
    .register_rdata   (register_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  khe_fabric_regs #(
    .NUM_SLICES  (NUM_SLICES),
    .LANE_DEPTH  (LANE_DEPTH),
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_fabric_regs (
    .hclk          (hclk),
    .rst_n         (fabric_reset_n),
    .write         (register_write),
    .address       (register_address),
    .write_data    (ahb_hwdata),
    .read_data     (register_rdata),
    .overflow_any  (overflow_any),
    .core_in_reset (core_in_reset),
    .window        (window),
    .ahb_irq       (ahb_irq)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The fabric chain is stitched through the top's own flops after
  // synthesis, so its RTL output is tied low here.
  assign scan_out[2*NUM_SLICES] = 1'b0;

endmodule
