// The top-level testbench on the routed netlists, with the top's registers, clamps and power handshake watched
`timescale 1ns/1ps
module netlist_tb;
  import netlist_pkg::*;

  halimede_tb bench ();

  // Register outputs and clamp enables of the top's netlist
  `include "watch.svh"

  bit check_iso;
  bit check_power;
  bit check_mbist;
  string fault_pattern;

  initial begin
    check_iso = $test$plusargs("check_iso");
    check_power = $test$plusargs("check_power");
    check_mbist = $test$plusargs("check_mbist");
    #1;
    if ($value$plusargs("sram_fault=%s", fault_pattern) && fault_claims != 1)
      $fatal(1, "NETLIST RUN FAIL: the fault %s matches %0d SRAMs, not exactly one", fault_pattern, fault_claims);
  end

  // Rail
  always @(bench.pwr_good) begin
    rail_on = bench.pwr_good === 1'b1;
  end

  always @(negedge rail_on) begin
    if (checking)
      rail_off_periods++;
  end

  // Checks start once every reset has acted
  initial begin
    wait (bench.rst_bb_n === 1'b1 && bench.rst_fb_n === 1'b1 && bench.trst_n === 1'b1);
    repeat (100) @(posedge bench.clk_bb);
    checking = 1;
  end

  // test_mode forces the clamps open and the partition reset off, also with the rail down, where the
  // partitions' X then reaches the top by design. The checks pause while it is 1 and for 64 cycles after, which
  // covers two tck periods for the TAP side's synchronizers.
  int since_test = 0;
  bit watching;

  // Top registers and outputs never go unknown
  // The clamp outputs are the only way from a partition into the top, and they are checked at every edge while
  // the rail is off or the clamps are closed. Once isolation is released they carry the partition's own
  // outputs, whose data is X until its first vector, as in any gate netlist started from X. The registers are
  // all read every state_period edges, and a change from a known value to X between two reads counts, since
  // registers without reset start at X.
  int                  state_period;
  int                  phase = 0;
  logic [STATE_BITS-1:0] state;
  bit [STATE_BITS-1:0] known;
  bit [STATE_BITS-1:0] known_before;
  bit [STATE_BITS-1:0] lost;
  bit [STATE_BITS-1:0] ever_lost;
  int unsigned         state_events = 0;
  int unsigned         state_samples = 0;
  int unsigned         clamp_events = 0;
  int unsigned         output_events = 0;
  bit [15:0]           scan_known = '0;
  bit [15:0]           scan_now;
  int                  unknown_at_first_off = -1;
  longint              off_cycles = 0;
  longint              bypass_beats = 0;

  initial begin
    if (!$value$plusargs("state_period=%d", state_period))
      state_period = 8;
  end

  always @(negedge bench.clk_bb) begin
    if (bench.test_mode !== 1'b0)
      since_test = 0;
    else if (since_test < 1000)
      since_test++;
    watching = check_iso && checking && since_test >= 64;

    if (check_iso && ++phase >= state_period) begin
      phase = 0;
      state = top_state();
      known = state | ~state;
      lost = known_before & ~known;
      if (watching && lost != '0) begin
        for (int i = 0, shown = state_events; i < STATE_BITS && shown < 20; i++)
          if (lost[i]) begin
            $display("[%0t] unknown: %s (rail %s)", $time, state_name(i), rail_on ? "on" : "off");
            shown++;
          end
        state_events += $countones(lost);
        ever_lost |= lost;
      end
      known_before = known;
      state_samples++;
    end

    for (int word = 0; word < CLAMP_WORDS; word++)
      if (watching && (!rail_on || clamp_enable === '0) && $isunknown(clamp_word[word])) begin
        clamp_events++;
        if (clamp_events <= 20)
          $display("[%0t] unknown clamp output: word %0d is %b (rail %s)", $time, word, clamp_word[word],
                   rail_on ? "on" : "off");
      end

    // scan_out carries the last flop of a top segment outside shift, so like the registers it counts once it
    // goes from a known value to X; a data register that was never written is X from the start.
    scan_now = bench.scan_out | ~bench.scan_out;
    if (watching) begin
      if ($isunknown({bench.stream_ready, bench.chain_data, bench.chain_valid, bench.chain_first, bench.chain_last,
                      bench.chain_kind, bench.fb_ready, bench.tdo, bench.pwr_off_req}) ||
          (!rail_on && (scan_known & ~scan_now) != '0)) begin
        output_events++;
        if (output_events <= 20)
          $display("[%0t] unknown top output (rail %s): ready %b valid %b fb_ready %b tdo %b req %b scan_out %b",
                   $time, rail_on ? "on" : "off", bench.stream_ready, bench.chain_valid, bench.fb_ready, bench.tdo,
                   bench.pwr_off_req, bench.scan_out);
      end

      if (!rail_on) begin
        off_cycles++;
        if (bench.chain_valid === 4'hF)
          bypass_beats++;
      end
    end
    scan_known = scan_now;
  end

  always @(negedge rail_on) begin
    if (checking && unknown_at_first_off < 0)
      unknown_at_first_off = STATE_BITS - $countones(known_before);
  end

  // Power handshake and isolation
  // Every enable is 0 while the rail is off and before pwr_off_req rises. pwr_off_req falls only after
  // pwr_off_ack = 1 and pwr_good = 0 have stood together for the two synchronizer stages, and the enables rise
  // only once every partition has had a bank reloaded since its reset.
  logic request_before = 1'b0;
  logic isolated_before = 1'b0;
  int   off_seen = 0;
  int   since_reset = 0;
  int   power_downs = 0;
  int   releases = 0;

  always @(negedge bench.clk_bb) begin
    if (bench.rst_bb_n !== 1'b1)
      since_reset = 0;
    else
      since_reset++;
    if (bench.pwr_off_ack === 1'b1 && bench.pwr_good === 1'b0)
      off_seen++;
    else
      off_seen = 0;

    if (checking && since_test >= 64 && bench.test_mode === 1'b0) begin
      if (clamp_enable !== '0 && clamp_enable !== '1)
        sequence_error($sformatf("clamp enables disagree: %b", clamp_enable));
      if (!rail_on && clamp_enable !== '0)
        sequence_error($sformatf("clamp enables %b while the rail is off", clamp_enable));

      if (bench.pwr_off_req === 1'b1 && request_before === 1'b0) begin
        power_downs++;
        if (clamp_enable !== '0)
          sequence_error($sformatf("pwr_off_req rose with clamp enables %b", clamp_enable));
      end
      if (bench.pwr_off_req === 1'b0 && request_before === 1'b1 && since_reset > 4 && off_seen < 3)
        sequence_error($sformatf("pwr_off_req fell after %0d cycles of pwr_off_ack = 1 with pwr_good = 0",
                                 off_seen));

      if (clamp_enable === '1 && isolated_before === 1'b1) begin
        releases++;
        for (int p = 0; p < part_path.size(); p++)
          if (part_bank_loaded[p] == 2'b00)
            sequence_error($sformatf("isolation released before a bank of %s was reloaded", part_path[p]));
      end
    end

    request_before = bench.pwr_off_req;
    isolated_before = clamp_enable === '0;
  end

  // A run that must fail stops at its first error. An unknown clamp output alone does not stop it, so that the
  // registers behind the clamp are seen to go unknown.
  initial begin
    if ($test$plusargs("stop_at_error")) begin
      wait (checking);
      wait (halimede_tb_pkg::error_count + sequence_errors + state_events + output_events != 0);
      #(20.0);
      $display("NETLIST RUN STOPPED at the first error");
      $finish;
    end
  end

  // Verdicts
  final begin
    bit failed;
    int complete;
    int fewest;
    string text;

    $display("");
    if (check_iso) begin
      failed = state_events != 0 || clamp_events != 0 || output_events != 0 || rail_off_periods == 0 ||
               off_cycles == 0 || bypass_beats == 0;
      $display("%0d top register and latch outputs watched, %0d never known before the first power-down",
               STATE_BITS, unknown_at_first_off);
      $display("%0d rail-off periods, %0d cycles off, %0d beats through the bypass while off", rail_off_periods,
               off_cycles, bypass_beats);
      $display("%0d changes of a register to unknown (%0d registers) in %0d reads of all registers",
               state_events, $countones(ever_lost), state_samples);
      $display("%0d unknown clamp outputs while isolated, %0d cycles with an unknown top output", clamp_events,
               output_events);
      $display("NETLIST ISO %s", failed ? "FAIL" : "PASS");
    end

    if (check_power) begin
      fewest = part_path.size() ? 1 << 30 : 0;
      text = "";
      for (int p = 0; p < part_path.size(); p++) begin
        text = {text, $sformatf(" %0d/%0d/%0d", part_resets[p], part_reloads[p], part_off_reloads[p])};
        if (part_off_reloads[p] < fewest)
          fewest = part_off_reloads[p];
      end
      failed = sequence_errors != 0 || part_path.size() != PARTITIONS || rail_off_periods == 0 || fewest == 0 ||
               power_downs == 0 || releases == 0;
      $display("%0d power-downs, %0d rail-off periods, %0d isolation releases", power_downs, rail_off_periods,
               releases);
      $display("resets/reloads checked/reloads after a rail-off, per partition:%s", text);
      $display("%0d sequence errors", sequence_errors);
      $display("NETLIST POWER SEQUENCE %s", failed ? "FAIL" : "PASS");
    end

    if (check_mbist) begin
      complete = 0;
      for (int s = 0; s < sram_path.size(); s++) begin
        if (&sram_read_zeros[s] && &sram_read_ones[s])
          complete++;
        else
          $display("  %s: %0d words read as 0, %0d as 1", sram_path[s], $countones(sram_read_zeros[s]),
                   $countones(sram_read_ones[s]));
      end
      failed = sram_path.size() != SRAMS || complete != SRAMS;
      $display("%0d SRAM models of %0d in the netlists, %0d with every word read as solid 0 and as solid 1",
               sram_path.size(), SRAMS, complete);
      $display("NETLIST MBIST COVERAGE %s", failed ? "FAIL" : "PASS");
    end
  end

endmodule
