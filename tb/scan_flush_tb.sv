// Scan flush that shifts every chain of a stitched netlist in test mode.
`timescale 1ns/1ps
module scan_flush_tb;

  // DESIGN
  // Ports, the design instance, free clocks, chain lengths and reset masks, written from the netlist.
  // Bit i of a mask or model word is the flop at position i from scan_in.
  `include "scan_flush_design.svh"

  localparam time HALF_PERIOD = 20ns;
  localparam int SHOWN = 5;

  logic [LONGEST-1:0] model [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int observed [CHAINS];
  int cycles;

  // PATTERNS
  // The first flush shifts 0011 to exercise every pair of neighbouring bits. Later flushes shift a
  // marker whose spacing differs from chain to chain, so that crossed chains show.
  function automatic logic pattern(int chain, int phase, int cycle);
    if (phase == 0) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return ((cycle + phase) % (chain + 5)) == 0;
  endfunction

  function automatic int first_one(int chain);
    for (int cycle = 0; cycle < 4; cycle++) begin
      if (pattern(chain, 0, cycle)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  task automatic compare(int chain, int phase, int cycle);
    logic expected;
    expected = model[chain][LENGTH[chain]-1];
    if (expected === 1'bx) begin
      return;
    end
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN) begin
        $display("MISMATCH chain %0d phase %0d cycle %0d expected %b got %b", chain, phase, cycle, expected,
                 scan_out[chain]);
      end
    end
  endtask

  // SHIFT
  // scan_out is read while the clock is low, just before scan_in changes. A lockup latch is open
  // while its launching clock is low, so it passes the bit within the cycle and adds no position.
  task automatic shift(int phase, int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, phase, cycle);
        if (phase == 0 && observed[chain] < 0 && scan_out[chain] === 1'b1) begin
          observed[chain] = cycle - first_one(chain);
        end
        scan_in[chain] = pattern(chain, phase, cycle);
      end
      #HALF_PERIOD;
      core_clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        model[chain] = {model[chain][LONGEST-2:0], scan_in[chain]};
      end
      #HALF_PERIOD;
      core_clk = 1'b0;
      cycles++;
    end
  endtask

  // RESET IN TEST MODE
  // The reset synchronizers pass the raw pins in test mode, so a pin clears its flops with the
  // clock stopped. The last flop of each chain is read while the pin is still asserted.
  task automatic pulse_reset(logic [RESETS-1:0] asserted, int phase);
    #HALF_PERIOD;
    drive_resets(asserted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int reset = 0; reset < RESETS; reset++) begin
        if (asserted[reset]) begin
          model[chain] = model[chain] & ~clears[chain][reset];
        end
      end
    end
    #HALF_PERIOD;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain, phase, -1);
    end
    drive_resets('0);
    #HALF_PERIOD;
  endtask

  initial begin
    bit failed;
    int flops;

    core_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    hold_inputs();
    drive_resets('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = 'x;
      observed[chain] = -1;
    end

    // Every pin at once from an unknown state, then each pin alone on a known pattern
    pulse_reset('1, 0);
    shift(0, LONGEST + 8);
    for (int reset = 0; reset < RESETS; reset++) begin
      pulse_reset(RESETS'(1) << reset, reset + 1);
      shift(reset + 1, LONGEST + 8);
    end
    shift(RESETS + 1, LONGEST);

    for (int reset = 0; reset < RESETS; reset++) begin
      flops = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        flops += $countones(clears[chain][reset]);
      end
      $display("RESET %s clears %0d chain flops", RESET_NAME[reset], flops);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d observed %0d checked %0d mismatches %0d", chain, LENGTH[chain], observed[chain],
               checked[chain], mismatches[chain]);
      failed |= mismatches[chain] != 0 || observed[chain] != LENGTH[chain];
    end
    $display("SCAN END %0d cycles", cycles);
    if (failed) begin
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
