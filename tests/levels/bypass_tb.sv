// Bypass workload on the top's gate netlist: partitions off and isolated, four streams of random data through the
// pass-through line at one beat per cycle
`timescale 1ns/1ps
module bypass_tb;

  localparam int BEAT_BITS = 96;
  localparam int BLOCK_BEATS = 256;
  localparam int SETTLE_CYCLES = 400;
  localparam int DUMP_CYCLES = 1000;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int LINE_DEPTH = 16;

  // Clocks at their functional periods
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
  logic                      fb_ready;
  logic                      tdo;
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
    .fb_data       (32'h0),
    .fb_valid      (1'b0),
    .fb_last       (1'b0),
    .fb_ready      (fb_ready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .pwr_sleep     (1'b1),
    .pwr_good      (1'b0),
    .pwr_off_ack   (1'b1),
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

  // Streams
  // The power controller holds sleep, the acknowledge high and power-good low from the start, so the sequencer
  // leaves reset for the off state and never releases isolation. Every block then takes the pass-through line.
  typedef logic [3:0][BEAT_BITS-1:0] beat_t;

  beat_t sent[$];
  logic  traffic = 1'b0;
  logic  holding = 1'b0;
  int    beat = 0;
  int    accepted = 0;
  int    received = 0;

  // A beat shown at a falling edge with ready high is taken at the next rising edge, because ready is registered.
  always @(negedge clk_bb) begin
    if (!traffic) begin
      stream_valid = 4'h0;
      holding = 1'b0;
    end else begin
      if (!holding) begin
        for (int k = 0; k < 4; k++) begin
          stream_data[k] = {$urandom(), $urandom(), $urandom()};
        end
        stream_first = {4{beat == 0}};
        stream_last = {4{beat == BLOCK_BEATS - 1}};
        stream_kind = 8'h00;
      end
      stream_valid = 4'hF;
      holding = 1'b1;
      if (stream_ready == 4'hF) begin
        sent.push_back(stream_data);
        accepted++;
        holding = 1'b0;
        beat = (beat + 1) % BLOCK_BEATS;
      end
    end
  end

  // Chains: each beat equal to its stream's, in order
  always @(negedge clk_bb) begin
    if (rst_bb_n && chain_valid == 4'hF) begin
      if (sent.size() == 0) begin
        $error("chain beat at edge %0d with none outstanding", cycle);
        errors++;
      end else begin
        beat_t item;
        item = sent.pop_front();
        if (chain_data !== item) begin
          errors++;
          if (errors < 10) begin
            $error("chain beat %0d differs from its streams at edge %0d", received, cycle);
          end
        end
        received++;
      end
    end else if (rst_bb_n && chain_valid !== 4'h0) begin
      $error("chain valid %b at edge %0d", chain_valid, cycle);
      errors++;
    end
  end

  string dump_file;
  int    start_received;

  initial begin
    rst_bb_n = 1'b0;
    rst_fb_n = 1'b0;
    trst_n = 1'b0;
    stream_valid = 4'h0;
    stream_data = '0;
    stream_first = 4'h0;
    stream_last = 4'h0;
    stream_kind = 8'h00;
    repeat (100) @(negedge clk_bb);
    rst_bb_n = 1'b1;
    rst_fb_n = 1'b1;
    trst_n = 1'b1;
    repeat (50) @(negedge clk_bb);
    if (pwr_off_req !== 1'b1) begin
      $fatal(1, "BYPASS FAIL: the sequencer is not off (pwr_off_req %b)", pwr_off_req);
    end

    traffic = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_bb);

    // Activity window
    start_received = received;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end
    repeat (DUMP_CYCLES) @(negedge clk_bb);

    // The run ends with the window, so the dump holds traffic alone. Beats still in the line are not compared.
    if (received - start_received < DUMP_CYCLES - 2 || accepted - received > 2 * LINE_DEPTH) begin
      $error("%0d beats out in the window of %0d cycles, %0d of %0d beats out", received - start_received,
             DUMP_CYCLES, received, accepted);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "BYPASS FAIL: %0d errors", errors);
    end
    $display("BYPASS PASS: %0d beats through the pass-through line, %0d in the window of %0d cycles, %s",
             received, received - start_received, DUMP_CYCLES, "every one equal to its streams");
    $finish;
  end

  // Watchdog
  initial begin
    #(TIMEOUT_CYCLES * 0.709);
    $fatal(1, "BYPASS FAIL: watchdog");
  end

endmodule
