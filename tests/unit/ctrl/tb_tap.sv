// Unit bench of the TAP, the STATUS snapshot and the MBIST control with the CSI SRAMs' March C- engine
`timescale 1ps/1ps
module tb_tap;

  import prc_pkg::*;

  logic tck = 1'b0;
  logic clk_bb = 1'b0;

  always #10_000 tck = ~tck;
  always #354 clk_bb = ~clk_bb;

  // Resets
  logic trst_n = 1'b0;
  logic rst_bb_pin = 1'b0;
  logic rst_bb_n;
  logic tck_rst_n;

  prc_reset_sync u_bb_reset (
    .clk         (clk_bb),
    .rst_async_n (rst_bb_pin),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_bb_n)
  );

  // TAP
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [135:0] status_word;
  logic         mbist_run;
  logic [4:0]   mbist_done;
  logic [4:0]   mbist_fail;

  prc_tap dut_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (1'b0),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tck_rst_n   (tck_rst_n),
    .status_word (status_word),
    .mbist_run   (mbist_run),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // STATUS values, all taken from one counter so that a torn copy shows
  logic [15:0] counter = '0;
  logic        counting = 1'b0;
  logic        request = 1'b0;

  always @(posedge clk_bb) begin
    if (counting) begin
      counter <= counter + 16'd1;
    end
  end

  function automatic logic [127:0] status_of(logic [15:0] c);
    logic [63:0] drops;
    drops = {c + 16'd4, c + 16'd3, c + 16'd2, c + 16'd1};
    return {drops, {c[7:0], c}, ~c, c ^ 16'h5A5A, c[3:0], c[7:4]};
  endfunction

  logic [127:0] status_values;

  assign status_values = status_of(counter);

  prc_status_snapshot dut_status (
    .clk_bb      (clk_bb),
    .rst_bb_n    (rst_bb_n),
    .scan_en     (1'b0),
    .tck         (tck),
    .tck_rst_n   (tck_rst_n),
    .request     (request),
    .overrun     (status_values[7:4]),
    .drop_counts (status_values[127:64]),
    .fb_errors   (status_values[23:8]),
    .set_count   (status_values[39:24]),
    .set_cycles  (status_values[63:40]),
    .seq_state   (status_values[3:0]),
    .status_word (status_word)
  );

  // MBIST control, CSI SRAMs and partition BIST models
  logic         block_open = 1'b0;
  logic         power_on = 1'b1;
  logic         start_q = 1'b0;
  logic         mbist_route;
  logic         part_bist_start;
  logic [3:0]   part_bist_done = '0;
  logic [3:0]   part_bist_fail = '0;
  logic         csi_bist_mode;
  logic         csi_bist_ce;
  logic         csi_bist_we;
  logic [7:0]   csi_bist_addr;
  logic [255:0] csi_bist_wdata;
  logic [511:0] csi_rd_data;
  logic [511:0] csi_fault = '0;
  logic [255:0] csi_lo;
  logic [255:0] csi_hi;

  prc_mbist_ctrl dut_mbist (
    .clk_bb          (clk_bb),
    .rst_bb_n        (rst_bb_n),
    .tck             (tck),
    .tck_rst_n       (tck_rst_n),
    .mbist_run       (mbist_run),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .power_on        (power_on),
    .block_open      (block_open),
    .mbist_route     (mbist_route),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .csi_bist_mode   (csi_bist_mode),
    .csi_bist_ce     (csi_bist_ce),
    .csi_bist_we     (csi_bist_we),
    .csi_bist_addr   (csi_bist_addr),
    .csi_bist_wdata  (csi_bist_wdata),
    .csi_rd_data     (csi_rd_data)
  );

  prc_sram_256x256 u_csi_lo (
    .clk   (clk_bb),
    .ce    (csi_bist_mode & csi_bist_ce),
    .we    (csi_bist_we),
    .addr  (csi_bist_addr),
    .wdata (csi_bist_wdata),
    .rdata (csi_lo)
  );

  prc_sram_256x256 u_csi_hi (
    .clk   (clk_bb),
    .ce    (csi_bist_mode & csi_bist_ce),
    .we    (csi_bist_we),
    .addr  (csi_bist_addr),
    .wdata (csi_bist_wdata),
    .rdata (csi_hi)
  );

  assign csi_rd_data = {csi_hi, csi_lo} ^ csi_fault;

  // Each partition finishes after its own number of cycles; fail, when set, rises with done.
  int   part_cycles[4] = '{2600, 2580, 2620, 2590};
  logic [3:0] part_fails = '0;
  int   part_count = 0;

  always @(posedge clk_bb) begin
    if (!part_bist_start) begin
      part_count <= 0;
      part_bist_done <= '0;
      part_bist_fail <= '0;
    end else begin
      part_count <= part_count + 1;
      for (int p = 0; p < 4; p++) begin
        if (part_count == part_cycles[p]) begin
          part_bist_done[p] <= 1'b1;
          part_bist_fail[p] <= part_fails[p];
        end
      end
    end
  end

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // MBIST starts only in the sequencer's on state
  always @(posedge clk_bb) begin
    start_q <= part_bist_start;
    if (part_bist_start && !start_q && !power_on) begin
      fail("MBIST started while the partitions were not powered");
    end
  end

  // Test data out must change only on the falling edge of tck, or fall at once with trst_n
  always @(tdo) begin
    if (tck !== 1'b0 && $time > 0 && !(tdo === 1'b0 && trst_n === 1'b0)) begin
      fail("tdo changed away from a falling edge of tck");
    end
  end

  // Reference model of the controller, checked against the design on every rising edge
  typedef enum int {
    M_RESET, M_IDLE, M_SELECT_DR, M_CAPTURE_DR, M_SHIFT_DR, M_EXIT1_DR, M_PAUSE_DR, M_EXIT2_DR, M_UPDATE_DR,
    M_SELECT_IR, M_CAPTURE_IR, M_SHIFT_IR, M_EXIT1_IR, M_PAUSE_IR, M_EXIT2_IR, M_UPDATE_IR
  } model_t;

  function automatic model_t model_next(model_t s, logic t);
    case (s)
      M_RESET:      return t ? M_RESET : M_IDLE;
      M_IDLE:       return t ? M_SELECT_DR : M_IDLE;
      M_SELECT_DR:  return t ? M_SELECT_IR : M_CAPTURE_DR;
      M_CAPTURE_DR: return t ? M_EXIT1_DR : M_SHIFT_DR;
      M_SHIFT_DR:   return t ? M_EXIT1_DR : M_SHIFT_DR;
      M_EXIT1_DR:   return t ? M_UPDATE_DR : M_PAUSE_DR;
      M_PAUSE_DR:   return t ? M_EXIT2_DR : M_PAUSE_DR;
      M_EXIT2_DR:   return t ? M_UPDATE_DR : M_SHIFT_DR;
      M_UPDATE_DR:  return t ? M_SELECT_DR : M_IDLE;
      M_SELECT_IR:  return t ? M_RESET : M_CAPTURE_IR;
      M_CAPTURE_IR: return t ? M_EXIT1_IR : M_SHIFT_IR;
      M_SHIFT_IR:   return t ? M_EXIT1_IR : M_SHIFT_IR;
      M_EXIT1_IR:   return t ? M_UPDATE_IR : M_PAUSE_IR;
      M_PAUSE_IR:   return t ? M_EXIT2_IR : M_PAUSE_IR;
      M_EXIT2_IR:   return t ? M_UPDATE_IR : M_SHIFT_IR;
      default:      return t ? M_SELECT_DR : M_IDLE;
    endcase
  endfunction

  model_t model = M_RESET;
  logic [31:0] transitions_seen = '0;

  always @(posedge tck) begin
    if (!tck_rst_n) begin
      model <= M_RESET;
    end else begin
      transitions_seen[2 * int'(model) + int'(tms)] <= 1'b1;
      model <= model_next(model, tms);
    end
  end

  always @(negedge tck) begin
    if (tck_rst_n && int'(dut_tap.state) != int'(model)) begin
      fail($sformatf("controller state %0d, model %0d", dut_tap.state, model));
    end
  end

  // Driver: tms and tdi change on the falling edge, tdo is sampled on the rising edge.
  task automatic clock_tms(logic t, logic d, output logic out);
    @(negedge tck);
    tms = t;
    tdi = d;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic go_idle();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      clock_tms(1'b1, 1'b0, unused);
    end
    clock_tms(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan and back to Run-Test/Idle
  task automatic scan(logic ir, int bits, logic [135:0] data_in, output logic [135:0] data_out);
    logic unused;
    logic bit_out;
    clock_tms(1'b1, 1'b0, unused);
    if (ir) begin
      clock_tms(1'b1, 1'b0, unused);
    end
    clock_tms(1'b0, 1'b0, unused);
    clock_tms(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      clock_tms(i == bits - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    clock_tms(1'b1, 1'b0, unused);
    clock_tms(1'b0, 1'b0, unused);
  endtask

  task automatic set_ir(logic [3:0] code, output logic [3:0] captured);
    logic [135:0] out;
    scan(1'b1, 4, 136'(code), out);
    captured = out[3:0];
  endtask

  task automatic read_dr(int bits, logic [135:0] data_in, output logic [135:0] data_out);
    scan(1'b0, bits, data_in, data_out);
  endtask

  // Checks
  task automatic check_idcode(string step);
    logic [135:0] out;
    read_dr(32, '0, out);
    if (out[31:0] !== 32'h14A1_1001) begin
      fail($sformatf("%s: IDCODE %h", step, out[31:0]));
    end
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [3:0]   captured;
    logic [135:0] out;
    logic [15:0]  pattern;
    set_ir(code, captured);
    pattern = 16'($urandom);
    read_dr(17, 136'(pattern) << 0, out);
    if (out[0] !== 1'b0 || out[16:1] !== pattern) begin
      fail($sformatf("instruction %h: bypass register gave %h for %h", code, out[16:0], pattern));
    end
  endtask

  logic [15:0] capture_counter;

  always @(posedge tck) begin
    if (dut_tap.state == 4'd3) begin
      capture_counter = counter;
    end
  end

  // A STATUS read must equal the values of one counter state, taken recently.
  task automatic check_status(string step, logic fixed, logic [15:0] fixed_value);
    logic [3:0]   captured;
    logic [135:0] out;
    logic [15:0]  c;
    set_ir(4'h9, captured);
    read_dr(136, '0, out);
    if (out[3:0] !== 4'(LANES) || out[7:4] !== 4'(LATENCY)) begin
      fail($sformatf("%s: LANES %0d LATENCY %0d", step, out[3:0], out[7:4]));
    end
    c = out[31:16] ^ 16'h5A5A;
    if (out[135:8] !== status_of(c)) begin
      fail($sformatf("%s: torn or wrong STATUS word %h", step, out));
    end
    if (fixed && c !== fixed_value) begin
      fail($sformatf("%s: STATUS from counter %h, expected %h", step, c, fixed_value));
    end
    if (!fixed && 16'(capture_counter - c) > 16'd450) begin
      fail($sformatf("%s: STATUS %0d cycles old at capture", step, 16'(capture_counter - c)));
    end
  endtask

  // MBIST: run, poll until every group is done, check the fail bits, stop.
  task automatic run_mbist(logic [4:0] expected_fail, string step);
    logic [3:0]   captured;
    logic [135:0] out;
    int           polls;
    set_ir(4'h8, captured);
    read_dr(11, 136'd1, out);
    polls = 0;
    do begin
      read_dr(11, 136'd1, out);
      polls++;
      for (int g = 0; g < 5; g++) begin
        if (out[1 + g] && out[6 + g] !== expected_fail[g]) begin
          fail($sformatf("%s: group %0d read done with fail %b", step, g, out[6 + g]));
        end
      end
    end while (out[5:1] !== 5'b11111 && polls < 400);
    if (out[0] !== 1'b1 || out[5:1] !== 5'b11111 || out[10:6] !== expected_fail) begin
      fail($sformatf("%s: MBIST register %b after %0d polls", step, out[10:0], polls));
    end
    read_dr(11, 136'd0, out);
    read_dr(11, 136'd0, out);
    repeat (4) @(posedge tck);
    read_dr(11, 136'd0, out);
    if (out[10:0] !== 11'd0) begin
      fail($sformatf("%s: MBIST register %b after the run bit was cleared", step, out[10:0]));
    end
  endtask

  // Crossing rules: the held STATUS copy moves only after the tck side took the previous one, and each MBIST
  // done and fail pair changes by one bit at a time, fail before done when done rises.
  logic [127:0] held_before;
  logic [4:0]   done_before;
  logic [4:0]   fail_before;
  logic         ack_before;
  logic         flag_before;

  always @(posedge clk_bb) begin
    held_before <= dut_status.held;
    ack_before <= dut_status.ack;
    flag_before <= dut_status.flag;
    done_before <= dut_mbist.done_q;
    fail_before <= dut_mbist.fail_q;
    if (rst_bb_n && tck_rst_n && dut_status.held !== held_before && ack_before !== flag_before) begin
      fail("held STATUS copy moved before the tck side took the previous one");
    end
    for (int g = 0; g < 5; g++) begin
      if (!$isunknown({done_before[g], fail_before[g]}) && dut_mbist.done_q[g] !== done_before[g]
          && dut_mbist.fail_q[g] !== fail_before[g]) begin
        fail($sformatf("MBIST group %0d changed done and fail in one cycle", g));
      end
    end
  end

  // The engines start only after the open block ended and the drain
  int open_end = 0;
  int bb_cycle = 0;

  always @(posedge clk_bb) begin
    bb_cycle++;
    if (block_open) begin
      open_end = bb_cycle;
    end
    if (part_bist_start && !mbist_route) begin
      fail("BIST started without the pass-through route");
    end
    if (part_bist_start && (block_open || bb_cycle - open_end < LATENCY + 2)) begin
      fail("BIST started before the open block ended and drained");
    end
  end

  initial begin
    logic [3:0]   captured;
    logic [135:0] out;

    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    rst_bb_pin = 1'b1;
    repeat (3) @(posedge tck);

    // Reset instruction and the instruction capture pattern
    go_idle();
    check_idcode("after trst_n");
    set_ir(4'h1, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction capture %b", captured));
    end
    check_idcode("IDCODE instruction");

    // BYPASS and every unused code
    check_bypass(4'hF);
    check_bypass(4'h0);
    check_bypass(4'h5);
    check_bypass(4'hA);
    check_bypass(4'hE);

    // STATUS with fixed values, then with values that change every clk_bb cycle
    counter = 16'h1234;
    repeat (400) @(posedge clk_bb);
    check_status("fixed STATUS", 1'b1, 16'h1234);
    counting = 1'b1;
    for (int i = 0; i < 20; i++) begin
      check_status("moving STATUS", 1'b0, '0);
      repeat ($urandom_range(300)) @(posedge clk_bb);
    end

    // Requests much faster than the tck side can copy
    fork
      begin
        repeat (2000) begin
          @(negedge clk_bb);
          request = 1'b1;
          @(negedge clk_bb);
          request = 1'b0;
          repeat ($urandom_range(8)) @(negedge clk_bb);
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          check_status("STATUS under requests", 1'b0, '0);
        end
      end
    join

    // MBIST of all groups with a partition failure, then with a CSI failure, a block open at the start
    part_fails = 4'b0100;
    block_open = 1'b1;
    power_on = 1'b0;
    fork
      begin
        repeat (200) @(posedge clk_bb);
        @(negedge clk_bb);
        block_open = 1'b0;
        repeat (1300) @(posedge clk_bb);
        @(negedge clk_bb);
        power_on = 1'b1;
      end
    join_none
    run_mbist(5'b00100, "MBIST with partition 2 failing");
    part_fails = 4'b0000;
    csi_fault[300] = 1'b1;
    run_mbist(5'b10000, "MBIST with the CSI SRAMs failing");
    csi_fault = '0;
    run_mbist(5'b00000, "MBIST passing");

    // trst_n alone in the middle of a STATUS scan: the TAP resets, the run bit clears, and an IDCODE scan in the
    // first cycle after works.
    set_ir(4'h8, captured);
    read_dr(11, 136'd1, out);
    repeat (100) @(posedge tck);
    set_ir(4'h9, captured);
    fork
      read_dr(136, '0, out);
      begin
        repeat (60) @(posedge tck);
        #3_000;
        trst_n = 1'b0;
        #1_000;
        if (tdo !== 1'b0) begin
          fail("tdo is not 0 during a trst_n pulse shorter than a tck period");
        end
        #4_000;
        trst_n = 1'b1;
      end
    join_any
    disable fork;
    @(posedge tck);
    #1;
    if (dut_tap.state !== 4'd0 || mbist_run !== 1'b0 || dut_tap.instruction !== 4'h1) begin
      fail("trst_n did not reset the TAP, the instruction and the run bit");
    end
    repeat (20) @(posedge clk_bb);
    if (part_bist_start || mbist_route) begin
      fail("BIST still running after trst_n");
    end
    tms = 1'b0;
    go_idle();
    check_idcode("first scan after trst_n");
    check_status("STATUS after trst_n", 1'b0, '0);

    // rst_bb_n alone during MBIST: the engines stop, start again from the still set run bit and finish
    set_ir(4'h8, captured);
    read_dr(11, 136'd1, out);
    repeat (40) @(posedge tck);
    @(negedge clk_bb);
    rst_bb_pin = 1'b0;
    repeat (2) @(negedge clk_bb);
    rst_bb_pin = 1'b1;
    @(posedge clk_bb);
    if (part_bist_start) begin
      fail("BIST start survived rst_bb_n");
    end
    run_mbist(5'b00000, "MBIST after rst_bb_n");
    check_status("STATUS after rst_bb_n", 1'b0, '0);

    // Random walk of the controller through every transition
    for (int i = 0; i < 3000; i++) begin
      logic unused;
      clock_tms($urandom_range(1), $urandom_range(1), unused);
    end
    if (transitions_seen !== '1) begin
      fail($sformatf("transitions not taken: %b", ~transitions_seen));
    end
    go_idle();
    check_idcode("after the random walk");

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
