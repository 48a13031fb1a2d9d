// Scan shift through every chain of a placed level
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Shift clock at 100 MHz, which drives every clock port of the level
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  // Instance and chain table, written by the chain tracer
  `include "scan_dut.svh"

  int longest;
  int shifts;
  int seed;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failed;
  int flops;

  // Load a random pattern, then unload it while the next one goes in. After
  // n shifts the chain's output holds bit n - LENGTH of its input stream,
  // inverted where the chain has an odd number of inversions.
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    scan_in = '0;

    for (shifts = 0; shifts <= 2 * longest + 8; shifts++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        bit expected;
        if (shifts >= CHAIN_LENGTH[chain]) begin
          seen = scan_out[CHAIN_OUT[chain]];
          expected = pattern[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(seen)) begin
            unknown[chain]++;
          end else if (seen !== expected) begin
            wrong[chain]++;
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[CHAIN_IN[chain]] = pattern[chain][shifts];
      end
      @(posedge shift_clock);
    end

    // Results by chain
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain]) begin
        failed++;
        $display("chain scan_in[%0d] -> scan_out[%0d] length %0d FAIL: %0d of %0d bits wrong, %0d unknown",
          CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain], wrong[chain], compared[chain], unknown[chain]);
      end else begin
        $display("chain scan_in[%0d] -> scan_out[%0d] length %0d pass: %0d bits unloaded",
          CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, shifts);
    end
    $finish;
  end
endmodule
