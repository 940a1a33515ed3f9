// Scan shift testbench
`timescale 1ns / 1ps
module tb_scan_shift;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 256;
  localparam int EXTRA_CYCLES = 64;

  // Find the longest chain
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  // Shift a little past the longest chain, so that a chain longer than described is still measured
  localparam int CYCLES = longest_chain() + PATTERN_BITS + EXTRA_CYCLES;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic driven [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // Clocks run apart while their flops are counted, then together
  logic clocks_apart = 1'b1;
  logic [CLOCKS-1:0] clock_alone = '0;
  wire [CLOCKS-1:0] clock_wires = clocks_apart ? clock_alone : {CLOCKS{shift_clock}};

  `include "scan_dut.svh"
  `include "scan_clocks.svh"

  always #(SHIFT_PERIOD_NS / 2) shift_clock = !shift_clock;

  // Raise one clock alone and check which flops and latches follow it
  // A pin that is wrong with every clock low or with this one high fails, so a flop described on
  // the wrong clock or edge is named.
  function automatic int first_bad(logic [ELEMENTS-1:0] seen, logic [ELEMENTS-1:0] expected);
    for (int element = 0; element < ELEMENTS; element++) begin
      if (seen[element] !== expected[element]) return element;
    end
    return -1;
  endfunction

  int clocks_failed = 0;

  task automatic check_clock(int clock);
    logic [ELEMENTS-1:0] low;
    logic [ELEMENTS-1:0] high;
    int bad;
    clock_alone = '0;
    #(SHIFT_PERIOD_NS / 2);
    low = clock_pins;
    clock_alone[clock] = 1'b1;
    #(SHIFT_PERIOD_NS / 2);
    high = clock_pins;
    clock_alone = '0;
    bad = first_bad(low, INVERTED);
    if (bad < 0) bad = first_bad(high, INVERTED ^ CLOCK_MASK[clock]);
    if (bad >= 0) begin
      $display("scan: clock %s FAIL, element %0d is not clocked as described (see scan_elements.txt)",
               CLOCK_NAME[clock], bad);
      clocks_failed++;
    end else begin
      $display("scan: clock %s PASS, %0d flops and latches follow it, %0d described", CLOCK_NAME[clock],
               $countones(low ^ high), $countones(CLOCK_MASK[clock]));
    end
  endtask

  // Draw the next pattern bit of a chain
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain);
    logic feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  // Check that scan_out repeats scan_in after a delay
  function automatic bit follows(int chain, int delay, logic invert);
    for (int cycle = delay; cycle < delay + PATTERN_BITS; cycle++) begin
      if (seen[chain][cycle] !== (driven[chain][cycle - delay] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    // Seed each chain differently
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest_chain(), CYCLES);

    // Count each clock's flops and latches, then run every clock together
    #(SHIFT_PERIOD_NS);
    for (int clock = 0; clock < CLOCKS; clock++) check_clock(clock);
    @(negedge shift_clock);
    clocks_apart = 1'b0;

    // Shift, sampling scan_out before the edge that takes the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = next_bit(chain);
        scan_in[chain] = driven[chain][cycle];
      end
      if (cycle % 200 == 199) $display("scan: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Compare each chain with its description
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic int delay_seen = -1;
      automatic logic invert_seen = 1'b0;
      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + PATTERN_BITS; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
      end
      if (follows(chain, LENGTH[chain], PARITY[chain])) begin
        $display("scan: chain %0d PASS, %0d flops, parity %0d", chain, LENGTH[chain], PARITY[chain]);
        passed++;
        continue;
      end
      failed++;
      for (int delay = 0; delay + PATTERN_BITS <= CYCLES && delay_seen < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (delay_seen < 0 && follows(chain, delay, invert[0])) begin
            delay_seen = delay;
            invert_seen = invert[0];
          end
        end
      end
      if (delay_seen >= 0 && delay_seen != LENGTH[chain]) begin
        $display("scan: chain %0d FAIL, %0d flops seen, %0d described", chain, delay_seen, LENGTH[chain]);
      end else if (delay_seen >= 0) begin
        $display("scan: chain %0d FAIL, parity %0d seen, %0d described", chain, invert_seen, PARITY[chain]);
      end else if (unknown > 0) begin
        $display("scan: chain %0d FAIL, scan_out[%0d] unknown in %0d of %0d cycles", chain, chain, unknown,
                 PATTERN_BITS);
      end else begin
        $display("scan: chain %0d FAIL, scan_out[%0d] does not follow scan_in[%0d] (broken chain)", chain, chain,
                 chain);
      end
    end

    $display("scan: %0d passed, %0d failed", passed + CLOCKS - clocks_failed, failed + clocks_failed);
    if (failed + clocks_failed != 0) $fatal(1, "scan: FAIL");
    $display("scan: PASS");
    $finish;
  end

endmodule
