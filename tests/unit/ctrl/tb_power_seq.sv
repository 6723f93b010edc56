// Unit bench of prc_power_seq: every path, stale power-good, aborts, resets in mid-sequence and test mode
`timescale 1ps/1ps
module tb_power_seq;

  import prc_pkg::*;

  logic clk_bb = 1'b0;

  always #354 clk_bb = ~clk_bb;

  logic       rst_bb_pin = 1'b0;
  logic       rst_bb_n;
  logic       test_mode = 1'b0;
  logic       pwr_sleep = 1'b0;
  logic       pwr_good = 1'b1;
  logic       pwr_off_ack = 1'b0;
  logic       pwr_off_req;
  logic       block_open = 1'b0;
  logic       bypass;
  logic       iso_n;
  logic       part_rst_n;
  logic       reload_req;
  logic       reload_done = 1'b0;
  logic [3:0] seq_state;

  prc_reset_sync u_reset (
    .clk         (clk_bb),
    .rst_async_n (rst_bb_pin),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_bb_n)
  );

  prc_power_seq dut (
    .clk_bb      (clk_bb),
    .rst_bb_n    (rst_bb_n),
    .test_mode   (test_mode),
    .pwr_sleep   (pwr_sleep),
    .pwr_good    (pwr_good),
    .pwr_off_ack (pwr_off_ack),
    .pwr_off_req (pwr_off_req),
    .block_open  (block_open),
    .bypass      (bypass),
    .iso_n       (iso_n),
    .part_rst_n  (part_rst_n),
    .reload_req  (reload_req),
    .reload_done (reload_done),
    .seq_state   (seq_state)
  );

  localparam logic [3:0] ON           = 4'd0;
  localparam logic [3:0] ROUTE        = 4'd1;
  localparam logic [3:0] DRAIN        = 4'd2;
  localparam logic [3:0] OFF_REQUEST  = 4'd4;
  localparam logic [3:0] OFF          = 4'd5;
  localparam logic [3:0] WAIT_ACK_LOW = 4'd6;
  localparam logic [3:0] WAIT_GOOD    = 4'd7;
  localparam logic [3:0] PART_RESET   = 4'd8;
  localparam logic [3:0] RELOAD       = 4'd9;

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Power controller: the rail follows the off request after delays set by each test, in ps and off the clock.
  int off_good_delay = 20_000;
  int off_ack_delay = 30_000;
  int on_ack_delay = 15_000;
  int on_good_delay = 40_000;

  always @(posedge pwr_off_req) begin
    fork
      begin
        #(off_good_delay);
        if (pwr_off_req) begin
          pwr_good = 1'b0;
        end
      end
      begin
        #(off_ack_delay);
        if (pwr_off_req) begin
          pwr_off_ack = 1'b1;
        end
      end
    join_none
  end

  always @(negedge pwr_off_req) begin
    fork
      begin
        #(on_ack_delay);
        if (!pwr_off_req) begin
          pwr_off_ack = 1'b0;
        end
      end
      begin
        #(on_good_delay);
        if (!pwr_off_req) begin
          pwr_good = 1'b1;
        end
      end
    join_none
  end

  // Bank control: the reload set is swapped some cycles after the request
  int reload_cycles = 100;

  int reload_count = 0;

  always @(posedge clk_bb) begin
    reload_done <= 1'b0;
    if (!reload_req) begin
      reload_count <= 0;
    end else begin
      reload_count <= reload_count + 1;
      if (reload_count == reload_cycles) begin
        reload_done <= 1'b1;
      end
    end
  end

  // Rules on every cycle out of reset
  int cycle = 0;
  int reset_low_cycles = 0;

  always @(posedge clk_bb) begin
    cycle++;
    if (rst_bb_n) begin
      if ($isunknown({pwr_off_req, bypass, iso_n, part_rst_n, reload_req, seq_state})) begin
        fail("unknown output");
      end
      if (test_mode) begin
        if (!iso_n || !part_rst_n || pwr_off_req) begin
          fail("test mode does not force isolation off, the reset released and the off request low");
        end
      end else begin
        if (pwr_off_req && (iso_n || part_rst_n)) begin
          fail("off request while the partitions are not isolated and in reset");
        end
        if (!iso_n && !bypass) begin
          fail("isolation without bypass");
        end
        if (!part_rst_n && iso_n) begin
          fail("partition reset without isolation");
        end
        if (reload_req && (iso_n || !part_rst_n)) begin
          fail("reload outside isolation or during the partition reset");
        end
      end
    end
    if (!part_rst_n) begin
      reset_low_cycles++;
    end else begin
      if (reset_low_cycles != 0 && reset_low_cycles < 16) begin
        fail($sformatf("partition reset released after %0d cycles", reset_low_cycles));
      end
      reset_low_cycles = 0;
    end
  end

  // Helpers
  task automatic wait_state(logic [3:0] state, int limit, string step);
    int waited;
    waited = 0;
    while (seq_state !== state && waited < limit) begin
      @(posedge clk_bb);
      #1;
      waited++;
    end
    if (seq_state !== state) begin
      fail($sformatf("%s: state %0d, expected %0d after %0d cycles", step, seq_state, state, limit));
    end
  endtask

  task automatic expect_on(string step);
    wait_state(ON, 2000, step);
    @(posedge clk_bb);
    if (!iso_n || bypass || !part_rst_n || pwr_off_req || reload_req) begin
      fail($sformatf("%s: outputs not functional in the on state", step));
    end
  endtask

  // Power-up: the partition reset is held 16 cycles, the reload follows, isolation is released in the cycle
  // after the reload set is active and bypass one cycle later.
  task automatic check_power_up(string step);
    int start;
    wait_state(PART_RESET, 4000, {step, ": partition reset"});
    if (pwr_off_ack !== 1'b0 || pwr_good !== 1'b1) begin
      fail($sformatf("%s: partition reset started with ack %b good %b", step, pwr_off_ack, pwr_good));
    end
    start = cycle;
    wait_state(RELOAD, 100, {step, ": reload"});
    if (cycle - start != 16) begin
      fail($sformatf("%s: partition reset state lasted %0d cycles", step, cycle - start));
    end
    @(posedge clk_bb);
    if (!reload_req || !part_rst_n || iso_n) begin
      fail($sformatf("%s: reload outputs wrong", step));
    end
    @(posedge reload_done);
    @(posedge clk_bb);
    #1;
    if (!iso_n || !bypass) begin
      fail($sformatf("%s: isolation not released in the cycle after the reload", step));
    end
    @(posedge clk_bb);
    #1;
    if (bypass) begin
      fail($sformatf("%s: bypass not released one cycle after isolation", step));
    end
  endtask

  // Power-down with a block open until some cycle: isolation comes LATENCY + 2 cycles after the boundary.
  task automatic power_down(int open_cycles, string step);
    int boundary;
    int isolated;
    block_open = open_cycles != 0;
    #100;
    pwr_sleep = 1'b1;
    wait_state(ROUTE, 10, {step, ": route"});
    #1;
    if (!bypass || !iso_n) begin
      fail($sformatf("%s: route state outputs wrong", step));
    end
    if (open_cycles != 0) begin
      repeat (open_cycles) @(posedge clk_bb);
      #1;
      if (seq_state !== ROUTE || !iso_n) begin
        fail($sformatf("%s: left the route state with a block open", step));
      end
      @(negedge clk_bb);
      block_open = 1'b0;
    end
    @(posedge clk_bb);
    #1;
    boundary = cycle;
    while (iso_n) begin
      @(posedge clk_bb);
      #1;
    end
    isolated = cycle;
    if (isolated - boundary != LATENCY + 2) begin
      fail($sformatf("%s: isolation %0d cycles after the boundary", step, isolated - boundary));
    end
    @(posedge pwr_off_req);
    if (cycle == isolated) begin
      fail($sformatf("%s: off request in the isolation cycle", step));
    end
  endtask

  task automatic reset_pulse(int cycles);
    @(negedge clk_bb);
    rst_bb_pin = 1'b0;
    repeat (cycles) @(negedge clk_bb);
    rst_bb_pin = 1'b1;
  endtask

  task automatic check_reset_outputs(string step);
    @(posedge clk_bb);
    #1;
    if (iso_n || !bypass || part_rst_n || pwr_off_req) begin
      fail($sformatf("%s: after reset not isolated, bypassed and with partitions in reset", step));
    end
  endtask

  initial begin
    repeat (4) @(posedge clk_bb);
    rst_bb_pin = 1'b1;

    // Reset with the rail on: power-up runs from the power-good check with a reload
    check_reset_outputs("reset with the rail on");
    check_power_up("first power-up");
    expect_on("first power-up");

    // Power-down with a block open, stale power-good: the acknowledge comes before power-good falls
    off_good_delay = 60_000;
    off_ack_delay = 10_000;
    power_down(30, "down with a block open");
    wait (pwr_off_ack);
    repeat (20) @(posedge clk_bb);
    if (seq_state !== OFF_REQUEST) begin
      fail("power-down ended while power-good was still high");
    end
    wait_state(OFF, 200, "off after power-good falls");
    if (pwr_good !== 1'b0) begin
      fail("off state with power-good high");
    end

    // Power-up with stale power-good: power-good rises before the acknowledge falls
    on_good_delay = 5_000;
    on_ack_delay = 40_000;
    repeat (50) @(posedge clk_bb);
    pwr_sleep = 1'b0;
    wait (pwr_good);
    repeat (10) @(posedge clk_bb);
    if (seq_state !== WAIT_ACK_LOW) begin
      fail("power-up went on while the acknowledge was still high");
    end
    check_power_up("power-up with stale power-good");
    expect_on("power-up with stale power-good");

    // Power-down with no block open, ordinary controller
    off_good_delay = 10_000;
    off_ack_delay = 30_000;
    on_ack_delay = 10_000;
    on_good_delay = 50_000;
    power_down(0, "down with no block open");
    wait_state(OFF, 200, "off");
    repeat (20) @(posedge clk_bb);
    pwr_sleep = 1'b0;
    #100;
    block_open = 1'b1;
    check_power_up("power-up with blocks open throughout");
    expect_on("power-up with blocks open throughout");
    block_open = 1'b0;

    // Sleep withdrawn in the route state and in the drain: back on without isolating
    block_open = 1'b1;
    pwr_sleep = 1'b1;
    wait_state(ROUTE, 10, "abort in route");
    repeat (5) @(posedge clk_bb);
    pwr_sleep = 1'b0;
    expect_on("abort in route");
    block_open = 1'b0;
    pwr_sleep = 1'b1;
    wait_state(DRAIN, 10, "abort in drain");
    repeat (3) @(posedge clk_bb);
    pwr_sleep = 1'b0;
    wait_state(ON, 10, "abort in drain");
    if (!iso_n) begin
      fail("abort in drain isolated the partitions");
    end

    // Sleep withdrawn so that the isolation cycle is the first to see it: full power-up with reload
    pwr_sleep = 1'b1;
    wait_state(DRAIN, 10, "abort in isolation");
    while (dut.count != 5'd1) begin
      @(posedge clk_bb);
      #1;
    end
    @(negedge clk_bb);
    pwr_sleep = 1'b0;
    wait_state(4'd3, 4, "abort in isolation");
    check_power_up("abort in isolation");
    expect_on("abort in isolation");

    // Sleep withdrawn while the off request waits: full power-up with reload
    off_ack_delay = 200_000;
    off_good_delay = 200_000;
    power_down(0, "abort before the acknowledge");
    repeat (20) @(posedge clk_bb);
    pwr_sleep = 1'b0;
    repeat (40) @(posedge clk_bb);
    if (!pwr_off_req || seq_state !== OFF_REQUEST) begin
      fail("abort before the acknowledge: the off request was withdrawn before power-down completed");
    end
    check_power_up("abort before the acknowledge");
    expect_on("abort before the acknowledge");

    // Sleep raised again while waiting for power-good: back to the off request
    off_ack_delay = 20_000;
    off_good_delay = 10_000;
    on_good_delay = 200_000;
    power_down(0, "down before a second sleep");
    wait_state(OFF, 200, "off before a second sleep");
    pwr_sleep = 1'b0;
    wait_state(WAIT_GOOD, 200, "wait for power-good");
    pwr_sleep = 1'b1;
    wait_state(OFF_REQUEST, 10, "second sleep");
    wait_state(OFF, 400, "off after a second sleep");
    on_good_delay = 40_000;
    pwr_sleep = 1'b0;
    check_power_up("power-up after a second sleep");
    expect_on("power-up after a second sleep");

    // rst_bb_n alone with the rail off: reset comes out isolated, drops the request and powers up
    power_down(0, "down before a reset");
    wait_state(OFF, 200, "off before a reset");
    pwr_sleep = 1'b0;
    reset_pulse(3);
    check_reset_outputs("reset with the rail off");
    check_power_up("power-up after a reset with the rail off");
    expect_on("power-up after a reset with the rail off");

    // rst_bb_n alone in the drain and in the reload
    pwr_sleep = 1'b1;
    wait_state(DRAIN, 10, "drain before a reset");
    pwr_sleep = 1'b0;
    reset_pulse(2);
    check_reset_outputs("reset in the drain");
    check_power_up("power-up after a reset in the drain");
    expect_on("power-up after a reset in the drain");
    reload_cycles = 400;
    reset_pulse(1);
    wait_state(RELOAD, 200, "reload before a reset");
    repeat (50) @(posedge clk_bb);
    reset_pulse(1);
    check_reset_outputs("reset in the reload");
    check_power_up("power-up after a reset in the reload");
    expect_on("power-up after a reset in the reload");
    reload_cycles = 100;

    // rst_bb_n with sleep held: the sequencer goes back to the off request
    power_down(0, "down before a reset with sleep held");
    wait_state(OFF, 200, "off before a reset with sleep held");
    reset_pulse(2);
    check_reset_outputs("reset with sleep held");
    wait_state(OFF, 400, "off again after a reset with sleep held");

    // Test mode while off: isolation off, reset released, no off request; back to off after it
    test_mode = 1'b1;
    repeat (20) @(posedge clk_bb);
    test_mode = 1'b0;
    @(posedge clk_bb);
    #1;
    if (!pwr_off_req || iso_n) begin
      fail("off state outputs not restored after test mode");
    end
    pwr_sleep = 1'b0;
    check_power_up("power-up after test mode");
    expect_on("power-up after test mode");

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(100_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
