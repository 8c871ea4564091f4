`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam int SHORTEST_MATCH = 32;          // bits that a measured delay must reproduce
  localparam int SNAPSHOTS = 16;               // last cycles in which every flop is read
  localparam int SPACING = 65535 / CHAINS;     // steps of the input sequence between chains
  localparam int REPORTED_FLOPS = 20;          // wrong flops named per chain

  logic              clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  wire  [FLOPS-1:0]  flop_state;

  scan_shift_harness harness (
    .clock      (clock),
    .chain_in   (chain_in),
    .chain_out  (chain_out),
    .flop_state (flop_state)
  );

  // INPUT SEQUENCE
  // Every chain is fed the same maximal-length 16-bit sequence, started SPACING steps after the chain before it, so
  // that no 16-bit stretch of it enters two chains, or one chain twice, within CYCLES.
  logic [15:0] lfsr [CHAINS];

  function automatic logic step(int chain);
    logic bit0 = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit0 ? 16'hB400 : 16'h0000);
    return bit0;
  endfunction

  // SHIFT
  // A 40 ns cycle samples the scan outputs and the flops at 2 ns, drives the scan inputs at 5 ns, pulses every clock
  // pin from 10 to 30 ns and samples the flops again at 20 ns. A falling-edge flop that follows a rising-edge one
  // holds the same bit at 2 ns, and a rising-edge flop that follows a falling-edge one at 20 ns. With both reads,
  // any two flops differ in the cycles since their bit entered at one read at least, and so hold different 16-bit
  // stretches of the sequence over the last SNAPSHOTS cycles.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [FLOPS-1:0]  early [SNAPSHOTS];
  logic [FLOPS-1:0]  late [SNAPSHOTS];

  initial begin
    if (CYCLES > SPACING || COMPARED < SNAPSHOTS)
      $fatal(1, "SCAN CHECK FAIL %0d cycles do not fit the input sequence", CYCLES);
    lfsr[0] = 16'h0001;
    for (int chain = 1; chain < CHAINS; chain++) begin
      lfsr[chain] = lfsr[chain - 1];
      repeat (SPACING) void'(step(chain));
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int snapshot = cycle - (CYCLES - SNAPSHOTS);
      #2;
      seen[cycle] = chain_out;
      if (snapshot >= 0)
        early[snapshot] = flop_state;
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = step(chain);
      sent[cycle] = chain_in;
      #5 clock = 1'b1;
      #10;
      if (snapshot >= 0)
        late[snapshot] = flop_state;
      #10 clock = 1'b0;
      #10;
    end

    check_chains();
    $finish;
  end

  // CHECK
  function automatic bit follows(int chain, int delay);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ INVERTED[chain]))
        return 0;
    return 1;
  endfunction

  // A failed chain is searched for the delay at which it does repeat its input, as a hint to its length.
  function automatic void report_delay(int chain);
    for (int delay = 0; delay <= CYCLES - SHORTEST_MATCH; delay++)
      if (follows(chain, delay)) begin
        $display("SCAN CHECK chain %0d %s repeats its input after %0d cycles", chain, NAMES[chain], delay);
        return;
      end
    $display("SCAN CHECK chain %0d %s repeats its input at no delay up to %0d cycles", chain, NAMES[chain],
             CYCLES - SHORTEST_MATCH);
  endfunction

  // Each flop of the list must hold, at both reads, the bit that entered its chain as many cycles earlier as its
  // place in the list and the clock edges before it give.
  function automatic void check_flops(ref int wrong_flops [CHAINS]);
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain = FLOP_CHAIN[flop];
      int unknown = 0;
      int wrong = 0;
      for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
        int cycle = CYCLES - SNAPSHOTS + snapshot;
        logic [1:0] held = {early[snapshot][flop], late[snapshot][flop]};
        logic [1:0] due = {sent[cycle - EARLY_LAG[flop]][chain], sent[cycle - LATE_LAG[flop]][chain]} ^
                          {2{FLOP_INVERTED[flop]}};
        for (int read = 0; read < 2; read++)
          if ($isunknown(held[read]))
            unknown++;
          else if (held[read] !== due[read])
            wrong++;
      end
      if (unknown || wrong) begin
        if (wrong_flops[chain] < REPORTED_FLOPS)
          $display("SCAN FLOP FAIL %s (chain %0d, position %0d): %0d wrong and %0d unknown of %0d reads",
                   FLOP_NAMES[flop], chain, FLOP_POSITION[flop], wrong, unknown, 2 * SNAPSHOTS);
        wrong_flops[chain]++;
      end
    end
  endfunction

  function automatic void check_chains();
    int failures = 0;
    int wrong_flops [CHAINS] = '{default: 0};
    int listed [CHAINS] = '{default: 0};
    check_flops(wrong_flops);
    for (int flop = 0; flop < FLOPS; flop++)
      listed[FLOP_CHAIN[flop]]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay = EXPECTED[chain];
      int unknown = 0;
      int wrong = 0;
      $display("SCAN CHECK chain %0d %s: %0d listed flops read %0d times, %0d hold a wrong or unknown bit", chain,
               NAMES[chain], listed[chain], 2 * SNAPSHOTS, wrong_flops[chain]);
      if (wrong_flops[chain]) begin
        failures++;
        $display("SCAN CHECK FAIL chain %0d %s: %0d of %0d listed flops hold a wrong or unknown bit", chain,
                 NAMES[chain], wrong_flops[chain], listed[chain]);
      end
      if (delay < 0 || delay > CYCLES - COMPARED) begin
        failures++;
        $display("SCAN CHECK FAIL chain %0d %s has no expected length", chain, NAMES[chain]);
        report_delay(chain);
        continue;
      end
      for (int cycle = delay; cycle < CYCLES; cycle++)
        if ($isunknown(seen[cycle][chain]))
          unknown++;
        else if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ INVERTED[chain]))
          wrong++;
      $display("SCAN CHECK chain %0d %s: %0d cycles, %0d bits compared, %0d unknown, %0d wrong", chain,
               NAMES[chain], delay, CYCLES - delay, unknown, wrong);
      if (unknown || wrong) begin
        failures++;
        $display("SCAN CHECK FAIL chain %0d %s: %0d unknown and %0d wrong bits after %0d cycles", chain,
                 NAMES[chain], unknown, wrong, delay);
        report_delay(chain);
      end
    end
    if (failures == 0)
      $display("SCAN CHECK PASS");
    else
      $error("SCAN CHECK FAIL %0d of %0d chain checks", failures, CHAINS);
  endfunction

endmodule
