// ===========================================================================
// khe_slice_scan_tb.sv : scan shift test of the slice netlist
// ===========================================================================

`timescale 1ns/1ps

module khe_slice_scan_tb;

  import khe_scan_pkg::*;
  import khe_scan_chains_pkg::*;

  localparam real HALF_PERIOD = 5.0;

  logic               clk;
  logic               scan_en;
  logic               scan_mode;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Functional inputs are held at rest, so that only the chains move
  khe_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .in_valid         (4'b0),
    .in_data          (480'b0),
    .in_credit        (),
    .out_valid        (),
    .out_data         (),
    .out_credit       (1'b0),
    .cfg_clear        (1'b0),
    .cfg_pred_valid   (1'b0),
    .cfg_pred_addr    (8'b0),
    .cfg_pred_data    (97'b0),
    .stat_event       (),
    .stat_idle        (),
    .stat_init_done   (),
    .stat_overflow    (),
    .stat_overflow_id (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_chain chains [CHAINS];
  int        fill;
  int        cycle;
  int        failures;

  // Outputs are compared and inputs set half a period before each edge
  task automatic shift_cycle();
    foreach (chains[c]) begin
      scan_in[c] = chains[c].next_bit();
      chains[c].shift(scan_out[c]);
    end
    #(HALF_PERIOD) clk = 1'b1;
    #(HALF_PERIOD) clk = 1'b0;
    cycle++;
  endtask

  initial begin
    clk       = 1'b0;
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

    foreach (chains[c]) begin
      $display("FIGURE scan_shift chain=%0d length=%0d inverted=%0d checked=%0d mismatches=%0d unknown=%0d %s",
               c, chains[c].length, chains[c].inverted, chains[c].checked, chains[c].mismatches,
               chains[c].unknowns, chains[c].passed(stream_length(fill)) ? "PASS" : "FAIL");
      if (!chains[c].passed(stream_length(fill))) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of the slice, %0d shifts", CHAINS, cycle);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains of the slice", failures, CHAINS);
    end
    $finish;
  end

endmodule
