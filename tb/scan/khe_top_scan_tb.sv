// ===========================================================================
// khe_top_scan_tb.sv : scan shift and capture test of the top netlist
// ===========================================================================

`timescale 1ns/1ps

module khe_top_scan_tb;

  import khe_scan_pkg::*;
  import khe_scan_chains_pkg::*;

  localparam real HALF_PERIOD  = 5.0;
  localparam int  FABRIC_CHAIN = CHAINS - 1;

  logic               clk;
  logic               hclk;
  logic               scan_en;
  logic               scan_mode;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Resets are held inactive and the bus idle, so that a capture loads the
  // logic's own next state
  khe_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .ing_valid     (4'b0),
    .ing_ready     (),
    .ing_data      (512'b0),
    .egr_valid     (),
    .egr_ready     (2'b0),
    .egr_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b0),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .ahb_irq       (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain chains [CHAINS];
  int        fill;
  int        cycle;
  int        failures;

  // Chain 2N holds the hclk flops, every other chain the clk flops
  function automatic bit in_fabric_domain(int chain);
    return chain == FABRIC_CHAIN;
  endfunction

  function automatic string domain_name(bit fabric);
    return fabric ? "hclk" : "clk";
  endfunction

  // ==========================================================================
  // Clock pulses
  // ==========================================================================

  // Outputs are compared and inputs set half a period before each edge.
  // Both clocks shift together, since no chain mixes the domains.
  task automatic shift_cycle();
    foreach (chains[c]) begin
      scan_in[c] = chains[c].next_bit();
      chains[c].shift(scan_out[c]);
    end
    #(HALF_PERIOD);
    clk  = 1'b1;
    hclk = 1'b1;
    #(HALF_PERIOD);
    clk  = 1'b0;
    hclk = 1'b0;
    cycle++;
  endtask

  task automatic pulse(bit fabric);
    #(HALF_PERIOD);
    if (fabric) begin
      hclk = 1'b1;
    end else begin
      clk = 1'b1;
    end
    #(HALF_PERIOD);
    clk  = 1'b0;
    hclk = 1'b0;
  endtask

  // One shift edge on one clock alone: its chains move one place and the
  // other chains must hold
  task automatic shift_one_domain(bit fabric);
    foreach (chains[c]) begin
      if (in_fabric_domain(c) == fabric) begin
        scan_in[c] = chains[c].next_bit();
        chains[c].shift(scan_out[c]);
      end
    end
    pulse(fabric);
  endtask

  // One capture pulse on one clock with scan_en low, the other clock held
  task automatic capture_one_domain(bit fabric);
    scan_en = 1'b0;
    pulse(fabric);
    scan_en = 1'b1;
    foreach (chains[c]) begin
      if (in_fabric_domain(c) == fabric) begin
        chains[c].capture();
      end
    end
  endtask

  // ==========================================================================
  // Reports
  // ==========================================================================

  task automatic report_shift();
    foreach (chains[c]) begin
      bit passed;
      passed = chains[c].passed(stream_length(fill));
      $display("FIGURE scan_shift chain=%0d domain=%s length=%0d inverted=%0d checked=%0d mismatches=%0d unknown=%0d %s",
               c, domain_name(in_fabric_domain(c)), chains[c].length, chains[c].inverted,
               chains[c].checked, chains[c].mismatches, chains[c].unknowns, passed ? "PASS" : "FAIL");
      if (!passed) begin
        failures++;
      end
    end
  endtask

  // After a pulse on one clock every chain is shifted out whole. Held
  // chains must give back exactly what they held; the pulsed domain must
  // show that the pulse reached it.
  task automatic report_pulse(string test, bit fabric, bit captured);
    int  held_checked;
    int  held_bad;
    int  pulsed_checked;
    int  pulsed_bad;
    int  changed;
    int  unknown;
    bit  passed;
    held_checked   = 0;
    held_bad       = 0;
    pulsed_checked = 0;
    pulsed_bad     = 0;
    changed        = 0;
    unknown        = 0;
    passed         = 1'b1;
    foreach (chains[c]) begin
      if (in_fabric_domain(c) == fabric) begin
        pulsed_checked += chains[c].checked;
        pulsed_bad     += chains[c].mismatches + chains[c].unknowns;
        changed        += chains[c].changed;
        unknown        += chains[c].captured_unknowns;
        passed &= captured || chains[c].passed(chains[c].length);
      end else begin
        held_checked += chains[c].checked;
        held_bad     += chains[c].mismatches + chains[c].unknowns;
        passed &= chains[c].passed(chains[c].length);
      end
    end
    passed &= !captured || changed > 0;
    $display("FIGURE %s pulse=%s held_bits_checked=%0d held_bits_wrong=%0d pulsed_bits_checked=%0d pulsed_bits_wrong=%0d captured_changed=%0d captured_unknown=%0d %s",
             test, domain_name(fabric), held_checked, held_bad, pulsed_checked, pulsed_bad, changed, unknown,
             passed ? "PASS" : "FAIL");
    if (!passed) begin
      failures++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    clk       = 1'b0;
    hclk      = 1'b0;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    fill      = 0;
    cycle     = 0;
    failures  = 0;
    foreach (LENGTH[c]) begin
      fill = LENGTH[c] > fill ? LENGTH[c] : fill;
    end
    foreach (chains[c]) begin
      chains[c] = new(c, LENGTH[c], INVERTED[c], fill);
    end

    // Flush
    #(HALF_PERIOD);
    repeat (stream_length(fill) + fill) begin
      shift_cycle();
    end
    report_shift();

    // Shift edge on each clock alone, with the chains full of 0101
    for (int fabric = 0; fabric < 2; fabric++) begin
      foreach (chains[c]) begin
        chains[c].clear_counts();
      end
      shift_one_domain(bit'(fabric));
      repeat (fill) begin
        shift_cycle();
      end
      report_pulse("scan_domain_shift", bit'(fabric), 1'b0);
    end

    // Capture on clk alone, then on hclk alone
    for (int fabric = 0; fabric < 2; fabric++) begin
      foreach (chains[c]) begin
        chains[c].clear_counts();
      end
      capture_one_domain(bit'(fabric));
      repeat (fill) begin
        shift_cycle();
      end
      report_pulse("scan_capture", bit'(fabric), 1'b1);
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of the top, %0d shifts, shift and capture on each clock alone", CHAINS, cycle);
    end else begin
      $error("SCAN FAIL: %0d failed figures of the top", failures);
    end
    $finish;
  end

endmodule
