// ===========================================================================
// khe_reset_tb.sv : control outputs known after reset, from unknown state
// ===========================================================================

`timescale 1ns/1ps

module khe_reset_tb;

  localparam real CLK_HALF      = 0.5;
  localparam real HCLK_HALF     = 1.0;
  localparam real HCLK_PHASE    = 0.37;
  localparam int  RST_N_MIN     = 16;
  localparam int  HRESETN_MIN   = 8;
  localparam int  CORE_SETTLE   = 4;
  localparam int  FABRIC_SETTLE = 1;
  localparam int  WAIT_LIMIT    = 64;
  localparam int  POLL_LIMIT    = 200;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h104;
  localparam logic [31:0] ID_VALUE       = 32'h4B48_4501;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic [3:0]   ing_ready;
  logic [1:0]   egr_valid;
  logic [143:0] egr_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  localparam int SCAN_CHAINS = 17;

  logic [SCAN_CHAINS-1:0] scan_out;

  // Every input is driven to a known level, so that only the design's own
  // state can be unknown. The bus has this slave alone.
  khe_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .ing_valid     (4'b0),
    .ing_ready     (ing_ready),
    .ing_data      (512'b0),
    .egr_valid     (egr_valid),
    .egr_ready     (2'b11),
    .egr_data      (egr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Outputs change only after rising edges, so they are sampled at the
  // falling edge of their own clock. The core ports must be known from the
  // fourth clk edge after rst_n falls, the fabric ports from the first hclk
  // edge with hresetn low.
  int core_edges;
  int fabric_edges;
  bit checking;
  int core_samples;
  int fabric_samples;
  int unknown_count [string];
  int unknown_hrdata;
  int errors;

  function automatic void check_known(string name, bit unknown, string value);
    if (unknown) begin
      unknown_count[name]++;
      if (unknown_count[name] <= 4) begin
        $display("%t: %s is %s", $realtime, name, value);
      end
    end
  endfunction

  always @(posedge clk) begin
    core_edges <= rst_n ? core_edges : core_edges + 1;
  end

  always @(posedge hclk) begin
    fabric_edges <= hresetn ? fabric_edges : fabric_edges + 1;
  end

  always @(negedge clk) begin
    if (checking && core_edges >= CORE_SETTLE) begin
      core_samples++;
      check_known("ing_ready", $isunknown(ing_ready), $sformatf("%b", ing_ready));
      check_known("egr_valid", $isunknown(egr_valid), $sformatf("%b", egr_valid));
    end
  end

  always @(negedge hclk) begin
    if (checking && fabric_edges >= FABRIC_SETTLE) begin
      fabric_samples++;
      check_known("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      check_known("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
      check_known("ahb_irq", $isunknown(ahb_irq), $sformatf("%b", ahb_irq));
    end
  end

  // ==========================================================================
  // Bus reads
  // ==========================================================================

  // Driven and sampled at falling edges. The ready seen there holds at the
  // next rising edge, where the slave takes the address or ends the data
  // phase.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    data  = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= WAIT_LIMIT) begin
      $display("%t: read of 0x%03h gave no ready in %0d cycles", $realtime, address, WAIT_LIMIT);
      errors++;
    end
    if ($isunknown({data, error})) begin
      unknown_hrdata++;
      $display("%t: read of 0x%03h gave data %h, response %b", $realtime, address, data, error);
    end
  endtask

  // STATUS answers with ERROR until the end of the core reset has reached
  // the fabric side, then reads INIT_DONE (bit 0) once every slice has
  // initialized its predicates
  task automatic wait_init_done(string after);
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      ahb_read(ADDRESS_STATUS, data, error);
      polls++;
    end while ((error !== 1'b0 || data[0] !== 1'b1) && polls < POLL_LIMIT);
    if (error !== 1'b0 || data[0] !== 1'b1) begin
      $display("%t: INIT_DONE not read after %s in %0d polls, last STATUS %h response %b",
               $realtime, after, POLL_LIMIT, data, error);
      errors++;
    end else begin
      $display("%t: INIT_DONE after %s, %0d polls, STATUS %h", $realtime, after, polls, data);
    end
  endtask

  task automatic read_id(string after);
    logic [31:0] data;
    logic        error;
    ahb_read(ADDRESS_ID, data, error);
    if (error !== 1'b0 || data !== ID_VALUE) begin
      $display("%t: ID read after %s gave %h response %b", $realtime, after, data, error);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reports
  // ==========================================================================

  task automatic report(string name, int samples);
    int unknown;
    unknown = unknown_count.exists(name) ? unknown_count[name] : 0;
    $display("FIGURE reset_known output=%s samples=%0d unknown=%0d %s", name, samples, unknown,
             samples > 0 && unknown == 0 ? "PASS" : "FAIL");
    if (samples == 0 || unknown != 0) begin
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 2, " ns", 12);
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    core_edges   = 0;
    fabric_edges = 0;
    checking     = 1'b1;
    errors       = 0;

    // Both resets together at their minimum lengths, from unknown state.
    // hresetn changes just after an hclk edge, as the bus drives it. rst_n
    // changes away from the edges of both clocks.
    fork
      begin
        repeat (RST_N_MIN) @(posedge clk);
        #(0.23);
        rst_n = 1'b1;
      end
      begin
        repeat (HRESETN_MIN) @(posedge hclk);
        #(0.2);
        hresetn = 1'b1;
      end
    join
    wait_init_done("both resets");
    read_id("both resets");

    // Core reset alone, then fabric reset alone
    @(negedge clk);
    #(0.31);
    rst_n = 1'b0;
    repeat (RST_N_MIN) @(posedge clk);
    #(0.13);
    rst_n = 1'b1;
    wait_init_done("the core reset alone");

    @(posedge hclk);
    #(0.2);
    hresetn = 1'b0;
    repeat (HRESETN_MIN) @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
    read_id("the fabric reset alone");
    wait_init_done("the fabric reset alone");

    repeat (32) @(posedge hclk);
    checking = 1'b0;

    report("ing_ready", core_samples);
    report("egr_valid", core_samples);
    report("ahb_hreadyout", fabric_samples);
    report("ahb_hresp", fabric_samples);
    report("ahb_irq", fabric_samples);
    $display("FIGURE reset_known data=ahb_hrdata unknown_reads=%0d", unknown_hrdata);

    if (errors == 0) begin
      $display("RESET PASS: every control output known after reset, %0d ns", int'($realtime));
    end else begin
      $error("RESET FAIL: %0d failed checks", errors);
    end
    $finish;
  end

endmodule
