// Shifts a pseudo-random pattern through every scan chain of a gate-level netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  // The chain table and the design instance, traced from the netlist.
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;    // 100 MHz shift

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CYCLES[chain] > longest)
        longest = CYCLES[chain];
    return longest;
  endfunction

  localparam int SHIFTS = 2 * longest_chain() + 16;

  logic [CLOCKS-1:0]    clocks = '0;
  logic [IN_WIDTH-1:0]  scan_in = '0;
  wire  [OUT_WIDTH-1:0] scan_out;
  wire `SCAN_CLOCKS(clocks);

  `SCAN_DUT

  // CLOCKS
  // Every clock runs at the shift rate, each with its own phase.
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial begin
      #(PERIOD * (clock + 1) / (2 * CLOCKS + 2));
      forever
        #(PERIOD / 2) clocks[clock] = ~clocks[clock];
    end
  end

  // SHIFT AND COMPARE
  // A bit is driven a quarter period after a rising edge and must reach the
  // scan output CYCLES rising edges later. The output is sampled a quarter
  // period before the next edge.
  bit pattern [CHAINS][SHIFTS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit [CLOCKS-1:0] finished = '0;

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_shift
    initial begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(posedge clocks[clock]);
        #(PERIOD / 4);
        for (int chain = 0; chain < CHAINS; chain++)
          if (CLOCK[chain] == clock) begin
            pattern[chain][shift] = 1'($urandom_range(1, 0));
            scan_in[CHAIN_IN[chain]] = pattern[chain][shift];
          end
        #(PERIOD / 2);
        for (int chain = 0; chain < CHAINS; chain++)
          if (CLOCK[chain] == clock && shift >= CYCLES[chain]) begin
            checked[chain]++;
            if (scan_out[CHAIN_OUT[chain]] !== (pattern[chain][shift - CYCLES[chain]] ^ INVERT[chain][0])) begin
              errors[chain]++;
              if (errors[chain] <= 3)
                $display("chain %0d: shift %0d scan_out[%0d] is %b, expected %b", chain, shift,
                         CHAIN_OUT[chain], scan_out[CHAIN_OUT[chain]],
                         pattern[chain][shift - CYCLES[chain]] ^ INVERT[chain][0]);
            end
          end
      end
      finished[clock] = 1'b1;
    end
  end

  // REPORT
  int failed = 0;

  initial begin
    wait (&finished);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], clock %s, length %0d, inverted %0d, bits checked %0d, errors %0d",
               chain, CHAIN_IN[chain], CHAIN_OUT[chain], CLOCK_NAME[CLOCK[chain]], FLOPS[chain], INVERT[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(PERIOD * (SHIFTS + 8));
    $fatal(1, "SCAN SHIFT FAIL: the shift did not finish");
  end

endmodule
