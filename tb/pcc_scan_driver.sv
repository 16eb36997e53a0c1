// Scan chain flush

module pcc_scan_driver #(
  parameter int CHAINS = 4
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 40.0;
  localparam real SAMPLE_AHEAD = 5.0;
  localparam int  DETAIL_LIMIT = 5;
  localparam int  PROGRESS_CYCLES = 500;

  int first_known [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int max_cycles = 20000;
  int last_cycle = -1;
  int cycles_run = 0;

  // 0011 from the first cycle on
  function automatic logic pattern_bit(int cycle);
    return cycle % 4 >= 2;
  endfunction

  // Sample each chain output before the edge. A chain of L flops starts
  // unknown, shows its first known bit in cycle L and the input of cycle
  // k - L in every cycle k after that.
  function automatic void sample_outputs(int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
        $display("SCAN chain %0d first known output in cycle %0d", chain, cycle);
      end
      if (first_known[chain] >= 0) begin
        expected = pattern_bit(cycle - first_known[chain]);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= DETAIL_LIMIT) begin
            $display("SCAN chain %0d mismatch in cycle %0d: %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end
  endfunction

  // Once every chain has shown a known bit, shift one more longest length so
  // that the pattern passes through every flop of every chain
  function automatic void plan_end(int cycle);
    int longest;
    if (last_cycle >= 0) begin
      return;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0) begin
        return;
      end
      if (first_known[chain] > longest) begin
        longest = first_known[chain];
      end
    end
    last_cycle = 2 * longest + 8;
    $display("SCAN every chain known by cycle %0d, shifting to cycle %0d", cycle, last_cycle);
  endfunction

  initial begin : shift
    clock = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("SCAN start: %0d chains, period %0.1f ns, pattern 0011, at most %0d cycles", CHAINS, PERIOD, max_cycles);

    for (int cycle = 0; cycle < max_cycles; cycle++) begin
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #(PERIOD / 2.0 - SAMPLE_AHEAD);
      sample_outputs(cycle);
      plan_end(cycle);
      #(SAMPLE_AHEAD);
      clock = 1'b1;
      #(PERIOD / 2.0);
      clock = 1'b0;
      cycles_run = cycle + 1;
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("SCAN cycle %0d", cycle);
      end
      if (cycle == last_cycle) begin
        break;
      end
    end

    // Results, one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] < 0) begin
        $display("SCAN result chain %0d length none checked 0 mismatches 0", chain);
      end else begin
        $display("SCAN result chain %0d length %0d checked %0d mismatches %0d", chain, first_known[chain],
                 checked[chain], mismatches[chain]);
      end
    end
    $display("SCAN end: %0d shift cycles, %s", cycles_run, last_cycle >= 0 ? "complete" : "cycle limit reached");
    $finish;
  end

endmodule
