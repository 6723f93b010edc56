// Smoke test of the assembled top level
module tb_top_smoke;
  import prc_pkg::*;

  localparam logic [7:0] MAP = 8'h72;
  localparam int BEATS = 4;
  localparam int TIMEOUT_CYCLES = 200000;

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
  logic [3:0]                chain_ready;
  logic [31:0]               fb_data;
  logic                      fb_valid;
  logic                      fb_last;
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
    .chain0_ready  (chain_ready[0]),
    .chain1_data   (chain_data[1]),
    .chain1_valid  (chain_valid[1]),
    .chain1_first  (chain_first[1]),
    .chain1_last   (chain_last[1]),
    .chain1_kind   (chain_kind[1]),
    .chain1_ready  (chain_ready[1]),
    .chain2_data   (chain_data[2]),
    .chain2_valid  (chain_valid[2]),
    .chain2_first  (chain_first[2]),
    .chain2_last   (chain_last[2]),
    .chain2_kind   (chain_kind[2]),
    .chain2_ready  (chain_ready[2]),
    .chain3_data   (chain_data[3]),
    .chain3_valid  (chain_valid[3]),
    .chain3_first  (chain_first[3]),
    .chain3_last   (chain_last[3]),
    .chain3_kind   (chain_kind[3]),
    .chain3_ready  (chain_ready[3]),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .fb_last       (fb_last),
    .fb_ready      (fb_ready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .pwr_sleep     (1'b0),
    .pwr_good      (1'b1),
    .pwr_off_ack   (1'b0),
    .pwr_off_req   (pwr_off_req),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Edge count: an output seen at a falling edge was set at edge number `cycle`
  int cycle = 0;
  int errors = 0;

  always @(posedge clk_bb) begin
    cycle <= cycle + 1;
  end

  // Reference arithmetic
  function automatic logic [11:0] sat12(input longint value);
    if (value > 2047) begin
      return 12'h7FF;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [BEAT_BITS-1:0] precode(input logic [COEF_BITS-1:0] w, input logic [BEAT_BITS-1:0] x);
    logic [BEAT_BITS-1:0] y;
    for (int m = 0; m < 4; m++) begin
      longint re = 0;
      longint im = 0;
      for (int k = 0; k < 4; k++) begin
        longint wr = longint'($signed(w[24*(4*m+k)+12 +: 12]));
        longint wi = longint'($signed(w[24*(4*m+k) +: 12]));
        longint xr = longint'($signed(x[24*k+12 +: 12]));
        longint xi = longint'($signed(x[24*k +: 12]));
        re = re + wr * xr - wi * xi;
        im = im + wr * xi + wi * xr;
      end
      y[24*m+12 +: 12] = sat12((re + 1024) >>> 11);
      y[24*m +: 12] = sat12((im + 1024) >>> 11);
    end
    return y;
  endfunction

  // Expected chain beats, in order
  typedef struct {
    int                        at;
    logic [1:0]                kind;
    logic                      first;
    logic                      last;
    logic [3:0][BEAT_BITS-1:0] data;
  } expect_t;

  expect_t expected[$];
  logic [COEF_BITS-1:0] precoder [BEATS];

  // Stream driver. Beats change after a falling edge, and ready is a function of registers, so a beat with valid
  // and ready at a falling edge is taken at the next rising edge. Stream 3 comes late_cycles late on beat 1.
  task automatic send_block(input logic [1:0] kind, input logic [3:0][BEAT_BITS-1:0] beats [BEATS],
                            input int late_cycles);
    expect_t item;
    for (int n = 0; n < BEATS; n++) begin
      logic [3:0] pending = 4'hF;
      int late = (n == 1) ? late_cycles : 0;
      stream_data = beats[n];
      stream_first = {4{n == 0}};
      stream_last = {4{n == BEATS - 1}};
      stream_kind = {4{kind}};
      stream_valid = {late == 0, 3'b111};
      while ((pending & ~(stream_valid & stream_ready)) != 4'h0) begin
        pending = pending & ~(stream_valid & stream_ready);
        @(negedge clk_bb);
        if (late > 0) begin
          late--;
        end
        stream_valid = pending & {late == 0, 3'b111};
      end
      item.at = cycle + 1 + LATENCY;
      item.kind = kind;
      item.first = (n == 0);
      item.last = (n == BEATS - 1);
      for (int m = 0; m < 4; m++) begin
        if (kind == KIND_DATA) begin
          for (int p = 0; p < 4; p++) begin
            logic [BEAT_BITS-1:0] x;
            logic [BEAT_BITS-1:0] y;
            for (int k = 0; k < 4; k++) begin
              x[24*k +: 24] = beats[n][k][24*p +: 24];
            end
            y = precode(precoder[n], x);
            item.data[m][24*p +: 24] = y[24*m +: 24];
          end
        end else begin
          item.data[m] = beats[n][MAP[2*m +: 2]];
        end
      end
      expected.push_back(item);
      @(negedge clk_bb);
      stream_valid = 4'h0;
    end
  endtask

  // Chain monitor
  int received = 0;

  always @(negedge clk_bb) begin
    if (rst_bb_n && chain_valid != 4'h0) begin
      if (chain_valid != 4'hF || expected.size() == 0) begin
        $display("ERROR chain valid %b at edge %0d, %0d beats expected", chain_valid, cycle, expected.size());
        errors++;
      end else begin
        expect_t item;
        item = expected.pop_front();
        if (item.at != cycle) begin
          $display("ERROR beat due at edge %0d came at %0d", item.at, cycle);
          errors++;
        end
        for (int m = 0; m < 4; m++) begin
          if (chain_data[m] !== item.data[m] || chain_kind[m] != item.kind || chain_first[m] != item.first
              || chain_last[m] != item.last) begin
            $display("ERROR chain %0d edge %0d: got %h kind %0d first %b last %b, want %h kind %0d first %b last %b",
                     m, cycle, chain_data[m], chain_kind[m], chain_first[m], chain_last[m], item.data[m],
                     item.kind, item.first, item.last);
            errors++;
          end
        end
        received++;
        chain_ready = (item.kind == KIND_DATA) ? 4'b1011 : 4'hF;
      end
    end
  end

  // Feedback word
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

  // Coefficient words go in through the engine's output, so they take the real path to the partition SRAMs
  logic                  load_valid = 1'b0;
  logic                  load_bank = 1'b0;
  logic [7:0]            load_addr = 8'd0;
  logic [1:0]            load_slice = 2'd0;
  logic [SLICE_BITS-1:0] load_data = '0;

  task automatic load_precoders();
    @(negedge clk_bb);
    force dut.coef_valid = load_valid;
    force dut.coef_bank = load_bank;
    force dut.coef_addr = load_addr;
    force dut.coef_slice = load_slice;
    force dut.coef_data = load_data;
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < BEATS; g++) begin
        for (int s = 0; s < 3; s++) begin
          load_valid = 1'b1;
          load_bank = b[0];
          load_addr = 8'(g);
          load_slice = 2'(s);
          load_data = precoder[g][128*s +: 128];
          @(negedge clk_bb);
        end
      end
    end
    load_valid = 1'b0;
    repeat (4) @(negedge clk_bb);
    release dut.coef_valid;
    release dut.coef_bank;
    release dut.coef_addr;
    release dut.coef_slice;
    release dut.coef_data;
  endtask

  // No output is unknown once the clk_bb reset has been applied
  always @(negedge clk_bb) begin
    if (rst_bb_n && $isunknown({stream_ready, chain_valid, chain_first, chain_last, chain_kind, chain_data, fb_ready,
                                pwr_off_req, scan_out})) begin
      $display("ERROR unknown output at edge %0d", cycle);
      errors++;
    end
  end

  logic functional;
  logic map_set;

  assign functional = !dut.seq_bypass && dut.iso_n;
  assign map_set = (dut.spatial_map == MAP);

  // Waits for the spatial map (0) or the functional path (1)
  task automatic wait_for(input int what);
    int waited = 0;
    while (!(what == 0 ? map_set : functional) && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_bb);
      waited++;
    end
    if (waited == TIMEOUT_CYCLES) begin
      $display("ERROR timed out waiting for %s", what == 0 ? "the spatial map" : "the functional path");
      errors++;
    end
  endtask

  logic [3:0][BEAT_BITS-1:0] training [BEATS];
  logic [3:0][BEAT_BITS-1:0] data [BEATS];
  initial begin
    rst_bb_n = 1'b0;
    rst_fb_n = 1'b0;
    trst_n = 1'b0;
    stream_data = '0;
    stream_valid = 4'h0;
    stream_first = 4'h0;
    stream_last = 4'h0;
    stream_kind = 4'h0;
    chain_ready = 4'hF;
    fb_data = '0;
    fb_valid = 1'b0;
    fb_last = 1'b0;

    for (int n = 0; n < BEATS; n++) begin
      for (int k = 0; k < 4; k++) begin
        training[n][k] = {$urandom(), $urandom(), $urandom()};
        data[n][k] = {$urandom(), $urandom(), $urandom()};
      end
      for (int i = 0; i < 32; i++) begin
        precoder[n][12*i +: 12] = 12'($signed(11'($urandom())));
      end
    end

    // Reset: no stream may accept
    repeat (8) @(negedge clk_bb);
    if (stream_ready != 4'h0) begin
      $display("ERROR stream ready %b in reset", stream_ready);
      errors++;
    end
    rst_bb_n = 1'b1;
    rst_fb_n = 1'b1;
    trst_n = 1'b1;

    // Spatial map through a configuration packet
    send_word(32'h2000_0200, 1'b0);
    send_word({24'd0, MAP}, 1'b1);
    wait_for(0);

    // Power-up sequence ends on the functional path
    wait_for(1);
    load_precoders();

    // A training block and a data block back to back
    @(negedge clk_bb);
    send_block(KIND_TRAINING, training, 0);
    send_block(KIND_DATA, data, 2);
    repeat (LATENCY + 8) @(negedge clk_bb);

    // Chain 2 was not ready for the data beats, and a status clear empties the counters
    if (dut.drop_count != {16'd0, 16'(BEATS), 16'd0, 16'd0} || dut.overrun != 4'b0100) begin
      $display("ERROR drops %h overrun %b", dut.drop_count, dut.overrun);
      errors++;
    end
    send_word(32'h2000_0300, 1'b0);
    send_word(32'h0000_0000, 1'b1);
    repeat (40) @(negedge clk_bb);
    if (dut.drop_count != '0 || dut.overrun != 4'b0000) begin
      $display("ERROR drops %h overrun %b after the clear", dut.drop_count, dut.overrun);
      errors++;
    end

    if (received != 2 * BEATS) begin
      $display("ERROR %0d chain beats received, %0d sent", received, 2 * BEATS);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "SMOKE FAIL: %0d errors", errors);
    end
    $display("SMOKE PASS: %0d beats at latency %0d", received, LATENCY);
    $finish;
  end

  // Watchdog
  initial begin
    #(TIMEOUT_CYCLES * 2.0);
    $fatal(1, "SMOKE FAIL: watchdog");
  end

endmodule
