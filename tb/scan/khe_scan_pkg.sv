// ===========================================================================
// khe_scan_pkg.sv : scan patterns and expected chain contents
// ===========================================================================

package khe_scan_pkg;

  localparam int WALK = 32;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets 0011 repeated over the fill length, then a walking one
  // and a walking zero, then 0101 for good. The phase and the walking bit
  // differ from chain to chain, so two chains that trade places fail. The
  // closing 0101 leaves neighbouring flops unequal, so a flop that is
  // clocked when its chain should hold, or holds when its chain shifts,
  // changes what leaves the chain.
  function automatic logic stream_bit(int chain, int position, int fill);
    int offset;
    offset = position - fill;
    if (offset < 0) begin
      return logic'(((position + chain) >> 1) & 1);
    end
    if (offset < WALK) begin
      return logic'(offset == chain % WALK);
    end
    if (offset < 2 * WALK) begin
      return logic'(offset - WALK != chain % WALK);
    end
    return logic'((position + chain) & 1);
  endfunction

  // Bits of the stream that must have left every chain once the flush ends
  function automatic int stream_length(int fill);
    return fill + 2 * WALK;
  endfunction

  // ==========================================================================
  // Chain model
  // ==========================================================================

  // The model holds the bits shifted in, scan input first. A bit is X where
  // the chain holds data that a capture pulse loaded.
  class scan_chain;

    int   index;
    int   length;
    bit   inverted;
    int   fill;
    int   shifts;
    logic expected [$];
    logic loaded [$];
    int   checked;
    int   mismatches;
    int   unknowns;
    int   changed;
    int   captured_unknowns;

    function new(int index, int length, bit inverted, int fill);
      this.index    = index;
      this.length   = length;
      this.inverted = inverted;
      this.fill     = fill;
      this.shifts   = 0;
      repeat (length) begin
        expected.push_back(1'bx);
        loaded.push_back(1'bx);
      end
      clear_counts();
    endfunction

    function void clear_counts();
      checked           = 0;
      mismatches        = 0;
      unknowns          = 0;
      changed           = 0;
      captured_unknowns = 0;
    endfunction

    function logic next_bit();
      return stream_bit(index, shifts, fill);
    endfunction

    // Compares the scan output before a shift edge, then shifts the model
    function void shift(logic scan_out_bit);
      logic observed;
      logic head;
      logic previous;

      observed = scan_out_bit ^ logic'(inverted);
      head     = expected[$];
      previous = loaded[$];

      if (head !== 1'bx) begin
        checked++;
        if ($isunknown(scan_out_bit)) begin
          unknowns++;
        end else if (observed !== head) begin
          mismatches++;
        end
        if ($isunknown(scan_out_bit) || observed !== head) begin
          if (mismatches + unknowns <= 4) begin
            $display("scan chain %0d: output %b at shift %0d, expected %b", index, scan_out_bit, shifts,
                     head ^ logic'(inverted));
          end
        end
      end else if (previous !== 1'bx && $isunknown(scan_out_bit)) begin
        captured_unknowns++;
      end else if (previous !== 1'bx && observed !== previous) begin
        changed++;
      end

      void'(expected.pop_back());
      void'(loaded.pop_back());
      expected.push_front(next_bit());
      loaded.push_front(1'bx);
      shifts++;
    endfunction

    // A capture pulse of the chain's own clock replaces its whole content
    function void capture();
      foreach (expected[position]) begin
        loaded[position]   = expected[position];
        expected[position] = 1'bx;
      end
    endfunction

    function bit passed(int needed);
      return mismatches == 0 && unknowns == 0 && checked >= needed;
    endfunction

  endclass

endpackage
