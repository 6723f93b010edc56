// Scan shift through every chain of a gate netlist, from an unknown start
`timescale 1ns/1ps

module scan_tb;
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 8;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;

  // A tap is a point inside a chain, such as a partition's scan input, with the stages in front of it.
  typedef struct {
    string name;
    int chain;
    int delay;
    bit inverted;
  } tap_t;

  // Chain table, scan ports, DUT, taps and clamp enables
  `include "scan_chains.svh"

  localparam int PHASES = 4;
  logic [CHAINS-1:0] pattern [];
  int phase_length;
  int cycles;

  int errors [CHAINS];
  int first_known [CHAINS];
  tap_t taps [$];
  int tap_errors [];
  int tap_first_known [];
  int power_faults;
  int clamp_faults;

  // Clocks
  // Every functional clock shifts at 10 ns and tck runs at 20 ns. The first rising edges come at 10 ns, after
  // the first bit is applied.
  initial begin
    #(PERIOD);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD);
    forever begin
      tck = 1'b1;
      #(PERIOD);
      tck = 1'b0;
      #(PERIOD);
    end
  end

  // Patterns
  // Ones, then 0101, then random, then zeros to bring the random bits out. Each part is longer than the
  // longest chain.
  function automatic logic pattern_bit(int phase, int k, int chain);
    case (phase)
      0: return 1'b1;
      1: return k[0];
      2: return $urandom_range(1, 0);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic expected(int chain, int k, int delay, bit inverted);
    return pattern[k - delay][chain] ^ inverted;
  endfunction

  task automatic report_fault(string where, int count, int k, logic seen, logic wanted);
    if (count < 3)
      $display("  %s: after %0d clocks shows %b, expected %b", where, k, seen, wanted);
  endtask

  // Power request and clamps
  // Both are watched at every change from the first settled instant, not only at the strobes.
  always @(power_request) if ($time > 0 && power_request !== 1'b0) begin
    if (power_faults == 0) $display("  pwr_off_req is %b at %0t", power_request, $time);
    power_faults++;
  end

  always @(clamp_enable) if ($time > 0 && clamp_enable !== '1) begin
    if (clamp_faults == 0) $display("  clamp enables %b at %0t", clamp_enable, $time);
    clamp_faults++;
  end

  initial begin
    #1;
    if (power_request !== 1'b0) begin
      $display("  pwr_off_req is %b at the start", power_request);
      power_faults++;
    end
    if (clamp_enable !== '1) begin
      $display("  clamp enables %b at the start", clamp_enable);
      clamp_faults++;
    end
  end

  initial begin
    int seed;
    int longest;
    bit failed;

    load_taps(taps);
    tap_errors = new[taps.size()];
    tap_first_known = new[taps.size()];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    foreach (LENGTH[c]) if (LENGTH[c] > longest) longest = LENGTH[c];
    phase_length = longest + MARGIN;
    cycles = PHASES * phase_length;
    pattern = new[cycles];
    for (int k = 0; k < cycles; k++)
      for (int c = 0; c < CHAINS; c++)
        pattern[k][c] = pattern_bit(k / phase_length, k % phase_length, c);
    foreach (first_known[c]) first_known[c] = -1;
    foreach (tap_first_known[t]) tap_first_known[t] = -1;
    $display("SCAN SHIFT %0d chains, longest %0d, %0d clocks, seed %0d", CHAINS, longest, cycles, seed);

    // Bit k is applied at the falling edge before rising edge k + 1, and every output is strobed 1 ns before
    // that rising edge, so a path of n flops shows bit k - n there.
    // The TAP is reset by trst_n over the first cycle and then stays in Test-Logic-Reset with tms high.
    for (int k = 0; k < cycles; k++) begin
      #(PERIOD / 2);
      scan_in = pattern[k];
      if (k == 1) trst_n = 1'b1;
      #(PERIOD / 2 - 1.0);
      for (int c = 0; c < CHAINS; c++) begin
        automatic logic wanted = k >= LENGTH[c] ? expected(c, k, LENGTH[c], PARITY[c]) : 1'bx;
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) first_known[c] = k;
        if (k >= LENGTH[c] && scan_out[c] !== wanted) begin
          report_fault($sformatf("scan_out[%0d]", c), errors[c], k, scan_out[c], wanted);
          errors[c]++;
        end
      end
      foreach (taps[t]) begin
        automatic logic seen = tap_value(t);
        automatic logic wanted = k >= taps[t].delay ? expected(taps[t].chain, k, taps[t].delay, taps[t].inverted)
                                                    : 1'bx;
        if (tap_first_known[t] < 0 && !$isunknown(seen)) tap_first_known[t] = k;
        if (k >= taps[t].delay && seen !== wanted) begin
          report_fault(taps[t].name, tap_errors[t], k, seen, wanted);
          tap_errors[t]++;
        end
      end
      #1.0;
    end

    // Results
    failed = 0;
    $display("");
    $display("chain  stages  parity  known after  mismatches  verdict");
    for (int c = 0; c < CHAINS; c++) begin
      automatic bit bad = errors[c] != 0 || first_known[c] != LENGTH[c];
      $display("%5d  %6d  %6s  %11d  %10d  %s", c, LENGTH[c], PARITY[c] ? "odd" : "even", first_known[c],
               errors[c], bad ? "FAIL" : "PASS");
      failed |= bad;
    end
    if (taps.size()) begin
      $display("");
      $display("chain  stages  parity  known after  mismatches  verdict  tap");
    end
    foreach (taps[t]) begin
      automatic bit bad = tap_errors[t] != 0 || tap_first_known[t] != taps[t].delay;
      $display("%5d  %6d  %6s  %11d  %10d  %7s  %s", taps[t].chain, taps[t].delay,
               taps[t].inverted ? "odd" : "even", tap_first_known[t], tap_errors[t], bad ? "FAIL" : "PASS",
               taps[t].name);
      failed |= bad;
    end
    if (WATCHED) begin
      $display("");
      $display("pwr_off_req away from 0: %0d times; enables of %0d clamps (%0d nets) away from 1: %0d times",
               power_faults, CLAMPS, ENABLES, clamp_faults);
    end
    failed |= power_faults != 0 || clamp_faults != 0;

    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule
