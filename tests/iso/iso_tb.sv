// Four-state isolation test: the partition domain is switched off under bypass traffic and its outputs go to X
module iso_tb;
  import prc_pkg::*;

  localparam int BLOCK_BEATS = 6;
  localparam int TIMEOUT_CYCLES = 400000;

  // Sequencer states, as the interface specification numbers them
  localparam logic [3:0] STATE_ON = 4'd0;
  localparam logic [3:0] STATE_OFF = 4'd5;

  // Clocks
  logic clk_bb = 1'b0;
  logic clk_fb = 1'b0;
  logic tck = 1'b0;

  always #0.3545 clk_bb = ~clk_bb;
  always #1.0 clk_fb = ~clk_fb;
  always #10.0 tck = ~tck;

  // Ports
  logic                      rst_bb_n;
  logic                      rst_fb_n;
  logic                      trst_n;
  logic [3:0][BEAT_BITS-1:0] stream_data;
  logic [3:0]                stream_valid;
  logic [3:0]                stream_first;
  logic [3:0]                stream_last;
  logic [3:0][1:0]           stream_kind;
  logic [3:0]                stream_ready;
  logic [3:0][BEAT_BITS-1:0] chain_data;
  logic [3:0]                chain_valid;
  logic [3:0]                chain_first;
  logic [3:0]                chain_last;
  logic [3:0][1:0]           chain_kind;
  logic [31:0]               fb_data;
  logic                      fb_valid;
  logic                      fb_last;
  logic                      fb_ready;
  logic                      tdo;
  logic                      pwr_sleep;
  logic                      pwr_good;
  logic                      pwr_off_ack;
  logic                      pwr_off_req;
  logic [15:0]               scan_out;

  halimede_prc dut (
    .clk_bb        (clk_bb),
    .rst_bb_n      (rst_bb_n),
    .clk_fb        (clk_fb),
    .rst_fb_n      (rst_fb_n),
    .stream0_data  (stream_data[0]),
    .stream0_valid (stream_valid[0]),
    .stream0_first (stream_first[0]),
    .stream0_last  (stream_last[0]),
    .stream0_kind  (stream_kind[0]),
    .stream0_ready (stream_ready[0]),
    .stream1_data  (stream_data[1]),
    .stream1_valid (stream_valid[1]),
    .stream1_first (stream_first[1]),
    .stream1_last  (stream_last[1]),
    .stream1_kind  (stream_kind[1]),
    .stream1_ready (stream_ready[1]),
    .stream2_data  (stream_data[2]),
    .stream2_valid (stream_valid[2]),
    .stream2_first (stream_first[2]),
    .stream2_last  (stream_last[2]),
    .stream2_kind  (stream_kind[2]),
    .stream2_ready (stream_ready[2]),
    .stream3_data  (stream_data[3]),
    .stream3_valid (stream_valid[3]),
    .stream3_first (stream_first[3]),
    .stream3_last  (stream_last[3]),
    .stream3_kind  (stream_kind[3]),
    .stream3_ready (stream_ready[3]),
    .chain0_data   (chain_data[0]),
    .chain0_valid  (chain_valid[0]),
    .chain0_first  (chain_first[0]),
    .chain0_last   (chain_last[0]),
    .chain0_kind   (chain_kind[0]),
    .chain0_ready  (1'b1),
    .chain1_data   (chain_data[1]),
    .chain1_valid  (chain_valid[1]),
    .chain1_first  (chain_first[1]),
    .chain1_last   (chain_last[1]),
    .chain1_kind   (chain_kind[1]),
    .chain1_ready  (1'b1),
    .chain2_data   (chain_data[2]),
    .chain2_valid  (chain_valid[2]),
    .chain2_first  (chain_first[2]),
    .chain2_last   (chain_last[2]),
    .chain2_kind   (chain_kind[2]),
    .chain2_ready  (1'b1),
    .chain3_data   (chain_data[3]),
    .chain3_valid  (chain_valid[3]),
    .chain3_first  (chain_first[3]),
    .chain3_last   (chain_last[3]),
    .chain3_kind   (chain_kind[3]),
    .chain3_ready  (1'b1),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .fb_last       (fb_last),
    .fb_ready      (fb_ready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .pwr_sleep     (pwr_sleep),
    .pwr_good      (pwr_good),
    .pwr_off_ack   (pwr_off_ack),
    .pwr_off_req   (pwr_off_req),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk_bb) begin
    cycle <= cycle + 1;
  end

  // Retained CSI
  // Every record is loaded straight into the SRAM models, so the reloads compute from known values.
  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < 8; w++) begin
        dut.u_csi_store.u_csi_lo.u_macro.mem[g][32*w +: 32] = {2'b00, 14'($urandom()), 2'b00, 14'($urandom())};
        dut.u_csi_store.u_csi_hi.u_macro.mem[g][32*w +: 32] = {2'b00, 14'($urandom()), 2'b00, 14'($urandom())};
      end
    end
  end

  // Feedback words
  task automatic send_word(input logic [31:0] word, input logic last);
    @(negedge clk_fb);
    fb_data = word;
    fb_valid = 1'b1;
    fb_last = last;
    @(posedge clk_fb);
    while (!fb_ready) begin
      @(posedge clk_fb);
    end
    @(negedge clk_fb);
    fb_valid = 1'b0;
    fb_last = 1'b0;
  endtask

  task automatic send_record(input logic [7:0] group);
    send_word({4'h1, 20'd0, group}, 1'b0);
    for (int w = 0; w < 16; w++) begin
      send_word({2'b00, 14'($urandom()), 2'b00, 14'($urandom())}, w == 15);
    end
  endtask

  // Power controller
  // The rail counts as off from the fall of pwr_good until the partition reset has been released after the
  // rail came back, so every partition output is X over that span.
  logic rail_off = 1'b0;
  int   off_periods = 0;

  task automatic corrupt_outputs();
    force dut.u_part0.out_valid = 1'bx;
    force dut.u_part0.out_data = 'x;
    force dut.u_part0.bist_done = 1'bx;
    force dut.u_part0.bist_fail = 1'bx;
    force dut.u_part0.scan_out = 'x;
    force dut.u_part1.out_valid = 1'bx;
    force dut.u_part1.out_data = 'x;
    force dut.u_part1.bist_done = 1'bx;
    force dut.u_part1.bist_fail = 1'bx;
    force dut.u_part1.scan_out = 'x;
    force dut.u_part2.out_valid = 1'bx;
    force dut.u_part2.out_data = 'x;
    force dut.u_part2.bist_done = 1'bx;
    force dut.u_part2.bist_fail = 1'bx;
    force dut.u_part2.scan_out = 'x;
    force dut.u_part3.out_valid = 1'bx;
    force dut.u_part3.out_data = 'x;
    force dut.u_part3.bist_done = 1'bx;
    force dut.u_part3.bist_fail = 1'bx;
    force dut.u_part3.scan_out = 'x;
  endtask

  task automatic restore_outputs();
    release dut.u_part0.out_valid;
    release dut.u_part0.out_data;
    release dut.u_part0.bist_done;
    release dut.u_part0.bist_fail;
    release dut.u_part0.scan_out;
    release dut.u_part1.out_valid;
    release dut.u_part1.out_data;
    release dut.u_part1.bist_done;
    release dut.u_part1.bist_fail;
    release dut.u_part1.scan_out;
    release dut.u_part2.out_valid;
    release dut.u_part2.out_data;
    release dut.u_part2.bist_done;
    release dut.u_part2.bist_fail;
    release dut.u_part2.scan_out;
    release dut.u_part3.out_valid;
    release dut.u_part3.out_data;
    release dut.u_part3.bist_done;
    release dut.u_part3.bist_fail;
    release dut.u_part3.scan_out;
  endtask

  initial begin
    pwr_good = 1'b1;
    pwr_off_ack = 1'b0;
    forever begin
      wait (pwr_off_req === 1'b1);
      repeat (5) @(negedge clk_bb);
      pwr_good = 1'b0;
      rail_off = 1'b1;
      corrupt_outputs();
      $display("ISO rail off at edge %0d", cycle);
      repeat (20) @(negedge clk_bb);
      pwr_off_ack = 1'b1;
      off_periods++;
      wait (pwr_off_req === 1'b0);
      repeat (5) @(negedge clk_bb);
      pwr_off_ack = 1'b0;
      repeat (30) @(negedge clk_bb);
      pwr_good = 1'b1;
      wait (dut.part_rst_n === 4'h0);
      wait (dut.part_rst_n === 4'hF);
      @(negedge clk_bb);
      restore_outputs();
      rail_off = 1'b0;
      $display("ISO rail on and partitions out of reset at edge %0d", cycle);
    end
  end

  // Stream traffic
  // Blocks alternate between data and training kinds without a gap, so data keeps the partitions busy while they
  // are on and every block takes the pass-through line while they are off.
  typedef struct {
    int                        at;
    logic [1:0]                kind;
    logic                      first;
    logic                      last;
    logic [3:0][BEAT_BITS-1:0] data;
  } beat_t;

  beat_t sent[$];
  int    accepted = 0;
  int    received = 0;
  int    bypass_received = 0;
  int    data_received = 0;
  logic  traffic = 1'b0;
  logic  holding = 1'b0;
  int    beat = 0;
  int    block = 0;

  // A beat shown at a falling edge with ready high is taken at the next rising edge, because ready is registered.
  always @(negedge clk_bb) begin
    if (!rst_bb_n || !traffic) begin
      stream_valid = 4'h0;
      holding = 1'b0;
    end else begin
      if (!holding) begin
        for (int k = 0; k < 4; k++) begin
          stream_data[k] = {$urandom(), $urandom(), $urandom()};
        end
        stream_first = {4{beat == 0}};
        stream_last = {4{beat == BLOCK_BEATS - 1}};
        stream_kind = {4{block[0] ? KIND_TRAINING : KIND_DATA}};
      end
      stream_valid = 4'hF;
      holding = 1'b1;
      if (stream_ready == 4'hF) begin
        beat_t item;
        item.at = cycle + 1 + LATENCY;
        item.kind = stream_kind[0];
        item.first = stream_first[0];
        item.last = stream_last[0];
        item.data = stream_data;
        sent.push_back(item);
        accepted++;
        holding = 1'b0;
        beat = (beat + 1) % BLOCK_BEATS;
        if (beat == 0) begin
          block++;
        end
      end else if (stream_ready != 4'h0) begin
        $error("stream ready %b at edge %0d with aligned streams", stream_ready, cycle);
        errors++;
      end
    end
  end

  // Chains: every beat in order and on time, training and bypass beats equal to their stream
  always @(negedge clk_bb) begin
    if (rst_bb_n && chain_valid != 4'h0) begin
      if (chain_valid != 4'hF || sent.size() == 0) begin
        $error("chain valid %b at edge %0d with %0d beats outstanding", chain_valid, cycle, sent.size());
        errors++;
      end else begin
        beat_t item;
        item = sent.pop_front();
        if (item.at != cycle) begin
          $error("beat due at edge %0d came at %0d", item.at, cycle);
          errors++;
        end
        for (int m = 0; m < 4; m++) begin
          if (chain_kind[m] != item.kind || chain_first[m] != item.first || chain_last[m] != item.last) begin
            $error("chain %0d framing at edge %0d", m, cycle);
            errors++;
          end
          if (item.kind != KIND_DATA && chain_data[m] !== item.data[m]) begin
            $error("chain %0d at edge %0d carries %h, stream %0d sent %h", m, cycle, chain_data[m], m, item.data[m]);
            errors++;
          end
        end
        received++;
        if (item.kind == KIND_DATA) begin
          data_received++;
        end
        if (rail_off) begin
          bypass_received++;
        end
      end
    end
  end

  // Top outputs are never unknown once the clk_bb reset has been applied
  always @(posedge clk_bb) begin
    if (rst_bb_n && $isunknown({stream_ready, chain_data, chain_valid, chain_first, chain_last, chain_kind, fb_ready,
                                tdo, pwr_off_req, scan_out})) begin
      $error("unknown top output at edge %0d (rail %s): ready %b valid %b first %b last %b kind %b fb_ready %b tdo %b req %b scan_out %b data %b",
             cycle, rail_off ? "off" : "on", stream_ready, chain_valid, chain_first, chain_last, chain_kind, fb_ready,
             tdo, pwr_off_req, scan_out, $isunknown(chain_data));
      errors++;
    end
  end

  // Named top registers on the return path
  always @(posedge clk_bb) begin
    if (rst_bb_n && $isunknown({dut.u_gather.part[0].result_q, dut.u_gather.part[1].result_q,
                                dut.u_gather.part[2].result_q, dut.u_gather.part[3].result_q,
                                dut.u_gather.part[0].done_q, dut.u_gather.part[1].done_q,
                                dut.u_gather.part[2].done_q, dut.u_gather.part[3].done_q,
                                dut.u_gather.part[0].fail_q, dut.u_gather.part[1].fail_q,
                                dut.u_gather.part[2].fail_q, dut.u_gather.part[3].fail_q, dut.bist_done,
                                dut.bist_fail, dut.iso_n})) begin
      $error("unknown return register at edge %0d (rail %s)", cycle, rail_off ? "off" : "on");
      errors++;
    end
  end

  // Waits for a sequencer state, with a limit
  task automatic wait_state(input logic [3:0] state, input string what);
    int waited = 0;
    while (dut.seq_state != state && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_bb);
      waited++;
    end
    if (waited == TIMEOUT_CYCLES) begin
      $fatal(1, "ISO FAIL: timed out waiting for %s", what);
    end
    $display("ISO %s at edge %0d", what, cycle);
  endtask

  string dump_file;

  initial begin
    rst_bb_n = 1'b0;
    rst_fb_n = 1'b0;
    trst_n = 1'b0;
    pwr_sleep = 1'b0;
    fb_data = '0;
    fb_valid = 1'b0;
    fb_last = 1'b0;
    stream_data = '0;
    stream_first = 4'h0;
    stream_last = 4'h0;
    stream_kind = 4'h0;
    // The TAP's flops reset on tck edges, so every reset is held over several tck periods.
    repeat (100) @(negedge clk_bb);
    rst_bb_n = 1'b1;
    rst_fb_n = 1'b1;
    trst_n = 1'b1;

    // Out of reset the sequencer powers up and reloads from the retained CSI.
    wait_state(STATE_ON, "first power-up done");
    traffic = 1'b1;

    // Two CSI records fill every word of the feedback FIFO and the parser, which no reset clears.
    send_record(8'd0);
    send_record(8'd1);
    repeat (200) @(negedge clk_bb);

    // Register dump from here, so every value before the domain goes off is the baseline
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      $dumpvars(0, dut.u_rst_bb_sync, dut.u_rst_fb_sync, dut.u_ingress, dut.u_corner_turn, dut.u_passthrough);
      $dumpvars(0, dut.u_gather, dut.u_fb_frontend, dut.u_fb_fifo, dut.u_fb_parser, dut.u_csi_store);
      $dumpvars(0, dut.u_zf_engine, dut.u_bank_ctrl, dut.u_power_seq, dut.u_tap, dut.u_mbist, dut.u_status);
    end
    @(negedge clk_bb);

    // Power-down under traffic, a while off, then power-up
    pwr_sleep = 1'b1;
    wait_state(STATE_OFF, "domain off");
    repeat (500) @(negedge clk_bb);
    pwr_sleep = 1'b0;
    wait_state(STATE_ON, "power-up done");
    repeat (300) @(negedge clk_bb);
    traffic = 1'b0;
    repeat (LATENCY + 10) @(negedge clk_bb);

    if (off_periods != 1 || bypass_received == 0 || data_received == 0 || received != accepted) begin
      $error("%0d off periods, %0d beats through the bypass, %0d data beats, %0d of %0d beats out", off_periods,
             bypass_received, data_received, received, accepted);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "ISO FAIL: %0d errors", errors);
    end
    $display("ISO PASS: %0d beats, %0d while the rail was off, %0d data beats", received, bypass_received,
             data_received);
    $finish;
  end

  // Watchdog
  initial begin
    #(TIMEOUT_CYCLES * 3.0);
    $fatal(1, "ISO FAIL: watchdog");
  end

endmodule
