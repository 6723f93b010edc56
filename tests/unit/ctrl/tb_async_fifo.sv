// Unit bench of prc_async_fifo: random clock ratios, random flow control, each reset alone in mid-traffic
`timescale 1ps/1ps
module tb_async_fifo;

  localparam int WIDTH = 33;
  localparam int PHASES = 60;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_pin_n = 1'b0;
  logic             rd_rst_pin_n = 1'b0;
  logic             wr_rst_n;
  logic             rd_rst_n;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_space;
  logic             wr_ready;
  logic             wr_in_reset;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready = 1'b0;
  logic             rd_in_reset;

  int wr_half = 1000;
  int rd_half = 354;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  prc_reset_sync u_wr_reset (
    .clk         (wr_clk),
    .rst_async_n (wr_rst_pin_n),
    .test_mode   (1'b0),
    .rst_sync_n  (wr_rst_n)
  );

  prc_reset_sync u_rd_reset (
    .clk         (rd_clk),
    .rst_async_n (rd_rst_pin_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rd_rst_n)
  );

  prc_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (16)
  ) dut (
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_rst_pin_n (wr_rst_pin_n),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_space    (wr_space),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_rst_pin_n (rd_rst_pin_n),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .rd_in_reset (rd_in_reset)
  );

  // The FIFO writes a word only while it is out of reset
  assign wr_ready = wr_space & ~wr_in_reset;

  int errors = 0;

  // Words carry an epoch (write-side resets seen so far) and a sequence number within the epoch. The reader
  // must see every epoch's words in order without a gap; only the tail of an epoch may be cut by a reset, and
  // a later epoch must start at sequence 0.
  int unsigned epoch = 0;
  int unsigned sequence_number = 0;
  logic        wr_in_reset_seen = 1'b0;
  int unsigned written = 0;
  int unsigned read_count = 0;
  int unsigned last_epoch = 0;
  int unsigned last_sequence = 0;
  logic        any_read = 1'b0;
  int          wr_valid_percent = 100;
  int          rd_ready_percent = 100;
  logic        writing = 1'b1;

  function automatic logic [WIDTH-1:0] make_word(int unsigned e, int unsigned s);
    return {1'b0, e[7:0], s[23:0]} ^ {1'b0, 32'hA5C3_0000};
  endfunction

  // A word accepted after the last assertion of either pin must never be flushed.
  time last_pin_time = 0;
  time last_accept_time = 0;

  always @(negedge wr_rst_pin_n or negedge rd_rst_pin_n) begin
    last_pin_time = $time;
  end

  // Writer
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      sequence_number <= sequence_number + 1;
      written <= written + 1;
      last_accept_time = $time;
    end
    if (wr_in_reset && !wr_in_reset_seen) begin
      if (last_accept_time > last_pin_time) begin
        $display("ERROR %0t: the write side flushed a word accepted after the last reset", $time);
        errors++;
      end
      epoch <= epoch + 1;
      sequence_number <= 0;
    end
    wr_in_reset_seen <= wr_in_reset;
    if (wr_ready && !(wr_rst_pin_n && rd_rst_pin_n && wr_rst_n)) begin
      $display("ERROR wr_ready high while a reset is asserted");
      errors++;
    end
  end

  always @(negedge wr_clk) begin
    wr_valid <= writing && ($urandom_range(99) < wr_valid_percent);
    wr_data <= make_word(epoch, sequence_number);
  end

  // Reader
  always @(posedge rd_clk) begin
    if (rd_valid && !(wr_rst_pin_n && rd_rst_pin_n && rd_rst_n)) begin
      $display("ERROR rd_valid high while a reset is asserted");
      errors++;
    end
    if (rd_valid && rd_ready) begin
      logic [WIDTH-1:0] plain;
      int unsigned e;
      int unsigned s;
      plain = rd_data ^ {1'b0, 32'hA5C3_0000};
      e = plain[31:24];
      s = plain[23:0];
      read_count <= read_count + 1;
      if (!any_read) begin
        if (s != 0) begin
          $display("ERROR first word read has sequence %0d", s);
          errors++;
        end
      end else if (e == last_epoch[7:0]) begin
        if (s != last_sequence + 1) begin
          $display("ERROR epoch %0d: sequence %0d after %0d", e, s, last_sequence);
          errors++;
        end
      end else begin
        if (s != 0 || e < last_epoch) begin
          $display("ERROR epoch %0d sequence %0d after epoch %0d sequence %0d", e, s, last_epoch, last_sequence);
          errors++;
        end
      end
      any_read <= 1'b1;
      last_epoch <= e;
      last_sequence <= s;
    end
  end

  always @(negedge rd_clk) begin
    rd_ready <= ($urandom_range(99) < rd_ready_percent);
  end

  // Reset pulses at random times, from a fraction of a clock period to several periods
  task automatic reset_write(int length);
    #($urandom_range(3000, 1));
    wr_rst_pin_n = 1'b0;
    #(length);
    wr_rst_pin_n = 1'b1;
  endtask

  task automatic reset_read(int length);
    #($urandom_range(3000, 1));
    rd_rst_pin_n = 1'b0;
    #(length);
    rd_rst_pin_n = 1'b1;
  endtask

  // Throughput at the specified clocks with an always-ready reader
  task automatic measure_rate();
    int unsigned start_written;
    wr_half = 1000;
    rd_half = 354;
    wr_valid_percent = 100;
    rd_ready_percent = 100;
    repeat (20) @(posedge wr_clk);
    start_written = written;
    repeat (1000) @(posedge wr_clk);
    $display("rate at 500 MHz / 1.41 GHz: %0d words in 1000 clk_fb cycles", written - start_written);
    if (written - start_written < 1000) begin
      $display("ERROR the FIFO throttles the feedback port at the specified clocks");
      errors++;
    end
  endtask

  initial begin
    int unsigned settle;
    repeat (4) @(posedge wr_clk);
    repeat (4) @(posedge rd_clk);
    wr_rst_pin_n = 1'b1;
    rd_rst_pin_n = 1'b1;

    measure_rate();

    for (int phase = 0; phase < PHASES; phase++) begin
      wr_half = $urandom_range(4000, 250);
      rd_half = $urandom_range(4000, 250);
      wr_valid_percent = $urandom_range(100, 20);
      rd_ready_percent = $urandom_range(100, 20);
      repeat ($urandom_range(200, 20)) @(posedge wr_clk);
      case ($urandom_range(3))
        0: reset_write($urandom_range(10000, 20));
        1: reset_read($urandom_range(10000, 20));
        2: begin
          reset_write($urandom_range(500, 20));
          #($urandom_range(8000));
          reset_read($urandom_range(500, 20));
        end
        default: ;
      endcase
      repeat ($urandom_range(200, 20)) @(posedge rd_clk);
    end

    // Drain: every word of the last epoch arrives
    writing = 1'b0;
    rd_ready_percent = 100;
    settle = 0;
    while (settle < 200) begin
      @(posedge rd_clk);
      settle = rd_valid ? 0 : settle + 1;
    end
    if (sequence_number != 0 && (last_epoch[7:0] != epoch[7:0] || last_sequence + 1 != sequence_number)) begin
      $display("ERROR last epoch %0d wrote %0d words, reader ended at epoch %0d sequence %0d", epoch,
               sequence_number, last_epoch, last_sequence);
      errors++;
    end
    $display("written %0d, read %0d, write-side resets %0d", written, read_count, epoch);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
