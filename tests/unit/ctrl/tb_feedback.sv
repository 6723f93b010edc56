// Unit bench of the feedback path: front end, FIFO and parser, with good and bad packets and each reset alone
`timescale 1ps/1ps
module tb_feedback;

  logic clk_fb = 1'b0;
  logic clk_bb = 1'b0;
  int   fb_half = 1000;
  int   bb_half = 354;

  always #(fb_half) clk_fb = ~clk_fb;
  always #(bb_half) clk_bb = ~clk_bb;

  // Reset pins and their synchronizers
  logic rst_fb_pin = 1'b0;
  logic rst_bb_pin = 1'b0;
  logic rst_fb_n;
  logic rst_bb_n;

  prc_reset_sync u_fb_reset (
    .clk         (clk_fb),
    .rst_async_n (rst_fb_pin),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_fb_n)
  );

  prc_reset_sync u_bb_reset (
    .clk         (clk_bb),
    .rst_async_n (rst_bb_pin),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_bb_n)
  );

  // Design
  logic [31:0]  fb_data = '0;
  logic         fb_valid = 1'b0;
  logic         fb_last = 1'b0;
  logic         fb_ready;
  logic         fifo_wr_valid;
  logic [32:0]  fifo_wr_data;
  logic         fifo_wr_space;
  logic         fifo_wr_in_reset;
  logic         fifo_rd_valid;
  logic [32:0]  fifo_rd_data;
  logic         fifo_rd_ready;
  logic         fifo_rd_in_reset;
  logic         csi_wr_valid;
  logic [7:0]   csi_wr_group;
  logic [511:0] csi_wr_data;
  logic [23:0]  alpha;
  logic [3:0]   out_shift;
  logic [7:0]   spatial_map;
  logic         status_clear;
  logic         compute_start;
  logic [15:0]  fb_errors;

  prc_fb_frontend u_frontend (
    .clk_fb           (clk_fb),
    .rst_fb_n         (rst_fb_n),
    .fb_data          (fb_data),
    .fb_valid         (fb_valid),
    .fb_last          (fb_last),
    .fb_ready         (fb_ready),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_data     (fifo_wr_data),
    .fifo_wr_space    (fifo_wr_space),
    .fifo_wr_in_reset (fifo_wr_in_reset)
  );

  prc_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_fifo (
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .wr_clk       (clk_fb),
    .wr_rst_n     (rst_fb_n),
    .wr_rst_pin_n (rst_fb_pin),
    .wr_valid    (fifo_wr_valid),
    .wr_data     (fifo_wr_data),
    .wr_space    (fifo_wr_space),
    .wr_in_reset (fifo_wr_in_reset),
    .rd_clk      (clk_bb),
    .rd_rst_n     (rst_bb_n),
    .rd_rst_pin_n (rst_bb_pin),
    .rd_valid    (fifo_rd_valid),
    .rd_data     (fifo_rd_data),
    .rd_ready    (fifo_rd_ready),
    .rd_in_reset (fifo_rd_in_reset)
  );

  prc_fb_parser u_parser (
    .clk_bb           (clk_bb),
    .rst_bb_n         (rst_bb_n),
    .scan_en          (1'b0),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_rd_data     (fifo_rd_data),
    .fifo_rd_ready    (fifo_rd_ready),
    .fifo_rd_in_reset (fifo_rd_in_reset),
    .csi_wr_valid     (csi_wr_valid),
    .csi_wr_group     (csi_wr_group),
    .csi_wr_data      (csi_wr_data),
    .alpha            (alpha),
    .out_shift        (out_shift),
    .spatial_map      (spatial_map),
    .status_clear     (status_clear),
    .compute_start    (compute_start),
    .fb_errors        (fb_errors)
  );

  typedef logic [31:0] words_t[$];

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Expected CSI writes and pulse counts
  logic [7:0]   expected_group[$];
  logic [511:0] expected_data[$];
  int           compute_count = 0;
  int           clear_count = 0;
  int           record_count = 0;

  always @(posedge clk_bb) begin
    if (csi_wr_valid) begin
      record_count++;
      if (expected_group.size() == 0) begin
        fail("CSI write with none expected");
      end else begin
        logic [7:0]   group;
        logic [511:0] data;
        group = expected_group.pop_front();
        data = expected_data.pop_front();
        if (csi_wr_group !== group || csi_wr_data !== data) begin
          fail($sformatf("CSI write group %0d, expected group %0d or other data", csi_wr_group, group));
        end
      end
    end
    if (compute_start) begin
      compute_count++;
    end
    if (status_clear) begin
      clear_count++;
    end
    if (fifo_rd_valid && !rst_bb_n) begin
      fail("FIFO valid to the parser while clk_bb is in reset");
    end
  end

  // fb_ready may still take a word at the first edge of a reset, which is lost with it
  logic in_reset_before = 1'b0;

  always @(posedge clk_fb) begin
    if (fb_ready && in_reset_before) begin
      fail("fb_ready high after the logic behind the port was seen in reset");
    end
    in_reset_before <= !rst_fb_n || fifo_wr_in_reset;
  end

  // Sender
  int gap_percent = 0;

  task automatic send_word(logic [31:0] word, logic last);
    while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
      @(negedge clk_fb);
    end
    fb_valid = 1'b1;
    fb_data = word;
    fb_last = last;
    do begin
      @(posedge clk_fb);
    end while (!fb_ready);
    @(negedge clk_fb);
    fb_valid = 1'b0;
  endtask

  task automatic send_packet(words_t words);
    for (int i = 0; i < words.size(); i++) begin
      send_word(words[i], i == words.size() - 1);
    end
  endtask

  function automatic void make_record(logic [7:0] group, output logic [31:0] words[$], output logic [511:0] data);
    words = {};
    words.push_back({4'h1, 20'h0, group});
    for (int i = 0; i < 16; i++) begin
      logic [31:0] word;
      word = $urandom;
      words.push_back(word);
      data[32*i+:32] = word;
    end
  endfunction

  task automatic send_record(logic [7:0] group);
    logic [31:0]  words[$];
    logic [511:0] data;
    make_record(group, words, data);
    expected_group.push_back(group);
    expected_data.push_back(data);
    send_packet(words);
  endtask

  task automatic send_config(logic [7:0] address, logic [31:0] value);
    send_packet(words_t'{{4'h2, 12'h0, address, 8'h0}, value});
  endtask

  task automatic settle();
    repeat (30) @(posedge clk_bb);
    repeat (4) @(posedge clk_fb);
    repeat (30) @(posedge clk_bb);
  endtask

  task automatic check_errors(int expected, string step);
    settle();
    if (fb_errors !== 16'(expected)) begin
      fail($sformatf("%s: fb error counter %0d, expected %0d", step, fb_errors, expected));
    end
  endtask

  task automatic check_config(logic [23:0] a, logic [3:0] s, logic [7:0] m, string step);
    settle();
    if (alpha !== a || out_shift !== s || spatial_map !== m) begin
      fail($sformatf("%s: registers %h %h %h, expected %h %h %h", step, alpha, out_shift, spatial_map, a, s, m));
    end
  endtask

  task automatic check_drained(string step);
    settle();
    if (expected_group.size() != 0) begin
      fail($sformatf("%s: %0d CSI writes missing", step, expected_group.size()));
      expected_group = {};
      expected_data = {};
    end
  endtask

  // Bad packets, each counted once and followed by a good record
  task automatic bad_packets();
    logic [31:0] words[$];
    int          expected;
    expected = fb_errors;

    send_packet(words_t'{32'h0000_0000});
    expected++;
    send_packet(words_t'{32'h7000_0000, 32'h1, 32'h2});
    expected++;
    words = {32'h1000_0009};
    for (int i = 0; i < 9; i++) begin
      words.push_back($urandom);
    end
    send_packet(words);
    expected++;
    words = {32'h1000_000A};
    for (int i = 0; i < 19; i++) begin
      words.push_back($urandom);
    end
    send_packet(words);
    expected++;
    send_packet(words_t'{32'h1000_000B});
    expected++;
    send_packet(words_t'{32'h2000_0000, 32'h0000_0123, 32'h0000_0456});
    expected++;
    send_config(8'h10, 32'h5);
    expected++;
    send_packet(words_t'{32'h2000_0100});
    expected++;
    send_packet(words_t'{32'h3000_0000, 32'h0});
    expected++;
    send_record(8'd200);
    check_errors(expected, "bad packets");
    check_drained("bad packets");
  endtask

  initial begin
    logic [31:0]  words[$];
    logic [511:0] data;
    int           computes;

    repeat (5) @(posedge clk_fb);
    rst_fb_pin = 1'b1;
    rst_bb_pin = 1'b1;
    repeat (20) @(posedge clk_fb);

    // Reset values
    check_config(24'h000100, 4'd1, 8'hE4, "reset values");
    check_errors(0, "reset values");

    // Good packets
    send_record(8'd5);
    send_record(8'd255);
    send_config(8'h00, 32'hFF12_3456);
    send_config(8'h01, 32'h0000_0003);
    send_config(8'h02, 32'h0000_001B);
    check_config(24'h123456, 4'd3, 8'h1B, "configuration writes");
    send_packet(words_t'{32'h3000_0000});
    settle();
    if (compute_count != 1) begin
      fail($sformatf("compute pulses %0d, expected 1", compute_count));
    end
    check_drained("good packets");

    // Bad packets and the clear
    bad_packets();
    send_config(8'h03, 32'h0);
    check_errors(0, "status clear");
    if (clear_count != 1) begin
      fail($sformatf("status clear pulses %0d, expected 1", clear_count));
    end

    // Records back to back at full rate
    for (int g = 0; g < 64; g++) begin
      send_record(8'($urandom));
    end
    check_drained("back to back");

    // rst_fb_n alone in mid-record: the parser drops the partial record without counting it, the registers keep
    // their values, and the sender starts a new packet in the first cycle after the reset pin is released.
    make_record(8'd77, words, data);
    for (int i = 0; i < 9; i++) begin
      send_word(words[i], 1'b0);
    end
    rst_fb_pin = 1'b0;
    repeat (3) @(posedge clk_fb);
    #1;
    if (fb_ready) begin
      fail("fb_ready high during rst_fb_n");
    end
    rst_fb_pin = 1'b1;
    send_record(8'd78);
    check_drained("rst_fb_n mid-record");
    check_errors(0, "rst_fb_n mid-record");
    check_config(24'h123456, 4'd3, 8'h1B, "rst_fb_n mid-record");

    // rst_bb_n alone in mid-record: the sender does not know and finishes its packet. The front end drops the
    // tail, so the parser counts no error, and the next record arrives whole.
    make_record(8'd90, words, data);
    for (int i = 0; i < 6; i++) begin
      send_word(words[i], 1'b0);
    end
    @(negedge clk_bb);
    rst_bb_pin = 1'b0;
    repeat (2) @(negedge clk_bb);
    rst_bb_pin = 1'b1;
    for (int i = 6; i < 17; i++) begin
      send_word(words[i], i == 16);
    end
    send_record(8'd91);
    check_drained("rst_bb_n mid-record");
    check_errors(0, "rst_bb_n mid-record");
    check_config(24'h000100, 4'd1, 8'hE4, "rst_bb_n mid-record");

    // rst_bb_n alone while the sender pauses inside a packet, with a long reset
    make_record(8'd92, words, data);
    for (int i = 0; i < 3; i++) begin
      send_word(words[i], 1'b0);
    end
    rst_bb_pin = 1'b0;
    repeat (40) @(posedge clk_bb);
    rst_bb_pin = 1'b1;
    for (int i = 3; i < 17; i++) begin
      send_word(words[i], i == 16);
    end
    send_record(8'd93);
    check_drained("rst_bb_n with the sender paused");
    check_errors(0, "rst_bb_n with the sender paused");

    // rst_bb_n alone between packets: nothing is dropped afterwards, and a compute command sent in the first
    // cycle after the pin is released arrives.
    computes = compute_count;
    rst_bb_pin = 1'b0;
    repeat (3) @(posedge clk_bb);
    rst_bb_pin = 1'b1;
    send_packet(words_t'{32'h3000_0000});
    send_record(8'd94);
    check_drained("rst_bb_n between packets");
    if (compute_count != computes + 1) begin
      fail("compute command after rst_bb_n lost");
    end

    // Slow clk_bb with random gaps: the FIFO fills and holds the port
    bb_half = 3000;
    gap_percent = 30;
    for (int g = 0; g < 16; g++) begin
      send_record(8'($urandom));
    end
    check_drained("slow clk_bb");
    bb_half = 354;
    gap_percent = 0;

    // Bad packets again after all the resets
    bad_packets();

    $display("records written %0d, compute pulses %0d, clear pulses %0d", record_count, compute_count, clear_count);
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
