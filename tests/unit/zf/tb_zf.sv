// Unit testbench of the ZF engine with its CSI store and bank control
module tb_zf;

  import prc_pkg::*;

  localparam int COEF_STAGES = 2;
  localparam int SET_LIMIT   = 40000;
  localparam int GROUP_CYCLES_MAX = 150;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         wr_valid = 1'b0;
  logic [7:0]   wr_addr = '0;
  logic [511:0] wr_data = '0;
  logic         compute_start = 1'b0;
  logic         reload_req = 1'b0;
  logic [23:0]  alpha = 24'h000100;
  logic [3:0]   out_shift = 4'd1;
  logic         data_first = 1'b0;
  logic         bist_mode = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [255:0] bist_wdata = '0;

  logic         csi_rd_req;
  logic [7:0]   csi_rd_addr;
  logic         csi_rd_grant;
  logic [511:0] csi_rd_data;
  logic         set_start;
  logic         set_reload;
  logic         set_done;
  logic         guard_busy;
  logic         set_ready;
  logic         active_bank;
  logic         shadow_bank;
  logic         reload_done;
  logic         coef_valid;
  logic         coef_bank;
  logic [7:0]   coef_addr;
  logic [1:0]   coef_slice;
  logic [127:0] coef_data;
  logic         busy;
  logic [23:0]  set_cycles;
  logic [15:0]  set_count;

  always #5 clk = !clk;

  prc_csi_store u_store (
    .clk        (clk),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_req     (csi_rd_req),
    .rd_addr    (csi_rd_addr),
    .rd_grant   (csi_rd_grant),
    .rd_data    (csi_rd_data),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  prc_zf_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .compute_start (compute_start),
    .reload_req    (reload_req),
    .alpha         (alpha),
    .out_shift     (out_shift),
    .csi_rd_req    (csi_rd_req),
    .csi_rd_addr   (csi_rd_addr),
    .csi_rd_grant  (csi_rd_grant),
    .csi_rd_data   (csi_rd_data),
    .set_start     (set_start),
    .set_reload    (set_reload),
    .set_done      (set_done),
    .guard_busy    (guard_busy),
    .set_ready     (set_ready),
    .shadow_bank   (shadow_bank),
    .coef_valid    (coef_valid),
    .coef_bank     (coef_bank),
    .coef_addr     (coef_addr),
    .coef_slice    (coef_slice),
    .coef_data     (coef_data),
    .busy          (busy),
    .set_cycles    (set_cycles),
    .set_count     (set_count)
  );

  prc_bank_ctrl #(
    .COEF_STAGES (COEF_STAGES)
  ) u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_start   (set_start),
    .set_reload  (set_reload),
    .set_done    (set_done),
    .data_first  (data_first),
    .active_bank (active_bank),
    .shadow_bank (shadow_bank),
    .set_ready   (set_ready),
    .guard_busy  (guard_busy),
    .reload_done (reload_done)
  );

  // Vectors
  logic [31:0]  csi [4096];
  logic [383:0] expected [256];
  logic [23:0]  config_words [2];
  logic [383:0] captured [256];
  logic [2:0]   slices_seen [256];
  int           slice0_cycle [256];

  int   errors = 0;
  int   cycle = 0;
  int   retries = 0;
  int   collisions = 0;
  int   starts = 0;
  int   start_cycle = 0;
  int   ready_rises = 0;
  int   set_length = 0;
  int   swap_cycle = -1000;
  int   reload_done_count = 0;
  int   load_next = 256;
  logic collide = 1'b0;
  logic bank_at_swap = 1'b0;
  logic active_prev = 1'b0;
  logic ready_prev = 1'b0;

  function automatic logic [511:0] record_of(input int group);
    logic [511:0] record;
    for (int w = 0; w < 16; w++) begin
      record[32*w +: 32] = csi[16*group + w];
    end
    return record;
  endfunction

  // Monitor, sampled at the falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({busy, coef_valid, set_start, set_done, csi_rd_req, set_ready, active_bank, guard_busy,
                      reload_done, csi_rd_grant, set_count, set_cycles})) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end
      if (csi_rd_req && !csi_rd_grant) begin
        retries++;
      end
      if (reload_done) begin
        reload_done_count++;
      end
      if (set_start) begin
        starts++;
        start_cycle = cycle;
        if (cycle - swap_cycle < LATENCY + 4) begin
          $error("set started %0d cycles after a swap", cycle - swap_cycle);
          errors++;
        end
      end
      if (set_ready && !ready_prev) begin
        ready_rises++;
        set_length = cycle - start_cycle;
      end
      if (active_bank !== active_prev) begin
        swap_cycle   = cycle;
        bank_at_swap = !active_bank;
      end
      if (coef_valid) begin
        if (coef_bank !== shadow_bank || coef_bank === active_bank) begin
          $error("coefficient write to the active bank at cycle %0d", cycle);
          errors++;
        end
        if (cycle - swap_cycle <= LATENCY + 4 && coef_bank === bank_at_swap) begin
          $error("retired bank written %0d cycles after the swap", cycle - swap_cycle);
          errors++;
        end
        if (coef_slice == 2'd0) begin
          slice0_cycle[coef_addr] = cycle;
        end
        captured[coef_addr][128*coef_slice +: 128] = coef_data;
        slices_seen[coef_addr][coef_slice] = 1'b1;
      end
    end
    active_prev = active_bank;
    ready_prev  = set_ready;
    cycle++;
  end

  // Parser port: the initial load, then writes that meet engine reads. Each of those rewrites another group with
  // its own record, so a read that took the written word instead would build the wrong group.
  always @(negedge clk) begin
    int group;
    wr_valid = 1'b0;
    if (load_next < 256) begin
      wr_valid = 1'b1;
      wr_addr  = 8'(load_next);
      wr_data  = record_of(load_next);
      load_next++;
    end else if (collide && csi_rd_req && ($urandom % 3 == 0)) begin
      group    = int'(csi_rd_addr) ^ (1 + $urandom % 255);
      wr_valid = 1'b1;
      wr_addr  = 8'(group);
      wr_data  = record_of(group);
      collisions++;
    end
  end

  task automatic clear_capture();
    for (int g = 0; g < 256; g++) begin
      captured[g]    = 'x;
      slices_seen[g] = '0;
    end
  endtask

  task automatic compare(input string label);
    int bad;
    int spacing;
    bad = 0;
    for (int g = 0; g < 256; g++) begin
      if (slices_seen[g] != 3'b111 || captured[g] !== expected[g]) begin
        if (bad < 4) begin
          $display("%s group %0d: got %h", label, g, captured[g]);
          $display("%s group %0d: exp %h", label, g, expected[g]);
        end
        bad++;
      end
    end
    if (bad != 0) begin
      $error("%s: %0d of 256 groups differ", label, bad);
      errors++;
    end
    spacing = slice0_cycle[1] - slice0_cycle[0];
    for (int g = 2; g < 256; g++) begin
      if (slice0_cycle[g] - slice0_cycle[g-1] != spacing) begin
        $error("%s: group %0d written %0d cycles after the previous one, not %0d", label, g,
               slice0_cycle[g] - slice0_cycle[g-1], spacing);
        errors++;
      end
    end
    if (spacing > GROUP_CYCLES_MAX) begin
      $error("%s: %0d cycles per group", label, spacing);
      errors++;
    end
    $display("FIGURE %s_cycles_per_group %0d", label, spacing);
  endtask

  task automatic wait_ready(input string label, input int count);
    while (ready_rises < count) begin
      @(negedge clk);
    end
    $display("FIGURE %s_set_cycles %0d", label, set_length);
    if (set_length > SET_LIMIT) begin
      $error("%s: set took %0d cycles", label, set_length);
      errors++;
    end
    @(negedge clk);
    if (int'(set_cycles) != set_length) begin
      $error("%s: engine counted %0d cycles, bench %0d", label, set_cycles, set_length);
      errors++;
    end
  endtask

  task automatic pulse_compute();
    @(negedge clk);
    compute_start = 1'b1;
    @(negedge clk);
    compute_start = 1'b0;
  endtask

  initial begin
    string csi_path;
    string coef_path;
    string config_path;
    logic  bank_before;

    if (!$value$plusargs("csi=%s", csi_path) || !$value$plusargs("coef=%s", coef_path) ||
        !$value$plusargs("cfg=%s", config_path)) begin
      $fatal(1, "need +csi=, +coef= and +cfg=");
    end
    $readmemh(csi_path, csi);
    $readmemh(coef_path, expected);
    $readmemh(config_path, config_words);
    alpha     = config_words[0];
    out_shift = config_words[1][3:0];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    load_next = 0;
    while (load_next < 256) begin
      @(negedge clk);
    end

    // First set
    clear_capture();
    pulse_compute();
    wait_ready("plain", 1);
    compare("plain");
    if (set_count != 16'd1) begin
      $error("set_count %0d after one set", set_count);
      errors++;
    end

    // Swap at the first beat of a data block
    bank_before = active_bank;
    data_first  = 1'b1;
    @(negedge clk);
    data_first  = 1'b0;
    @(negedge clk);
    if (active_bank === bank_before || set_ready) begin
      $error("no swap at the first data beat");
      errors++;
    end

    // Second set under read retries. Its start waits for the guard; the configuration inputs change once it has
    // started, and a second command arrives while it runs.
    clear_capture();
    collide = 1'b1;
    pulse_compute();
    while (starts < 2) begin
      @(negedge clk);
    end
    alpha     = 24'h7fffff;
    out_shift = 4'd9;
    repeat (2000) @(negedge clk);
    alpha     = config_words[0];
    out_shift = config_words[1][3:0];
    pulse_compute();
    bank_before = active_bank;
    data_first  = 1'b1;
    @(negedge clk);
    data_first  = 1'b0;
    @(negedge clk);
    if (active_bank !== bank_before) begin
      $error("swap while no set was ready");
      errors++;
    end
    wait_ready("retry", 2);
    compare("retry");
    if (retries == 0) begin
      $error("no read was retried");
      errors++;
    end
    $display("FIGURE retries %0d collisions %0d", retries, collisions);

    // The held command starts as soon as the set before it is ready
    clear_capture();
    repeat (4) @(negedge clk);
    if (starts != 3) begin
      $error("held start did not begin after set_ready");
      errors++;
    end
    wait_ready("held", 3);
    compare("held");
    collide = 1'b0;
    if (set_count != 16'd3) begin
      $error("set_count %0d after three sets", set_count);
      errors++;
    end

    // Reload, swapped as soon as set_ready rises
    clear_capture();
    bank_before = active_bank;
    reload_done_count = 0;
    reload_req = 1'b1;
    wait_ready("reload", 4);
    repeat (2) @(negedge clk);
    compare("reload");
    if (reload_done_count != 1 || active_bank === bank_before) begin
      $error("reload set not swapped (reload_done %0d)", reload_done_count);
      errors++;
    end
    reload_req = 1'b0;
    repeat (4) @(negedge clk);
    if (busy) begin
      $error("busy after the last set");
      errors++;
    end

    // Reset in the middle of a set, and a compute command in the first cycle after it
    clear_capture();
    pulse_compute();
    repeat (5000) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    compute_start = 1'b1;
    if (busy || coef_valid || set_ready || active_bank || csi_rd_req || set_count != 16'd0) begin
      $error("state left over from before the reset");
      errors++;
    end
    @(negedge clk);
    compute_start = 1'b0;
    ready_rises = 0;
    wait_ready("after_reset", 1);
    compare("after_reset");

    // BIST owns both macros: its write lands in both, a parser write and an engine read wait
    @(negedge clk);
    bist_mode  = 1'b1;
    bist_ce    = 1'b1;
    bist_we    = 1'b1;
    bist_addr  = 8'd5;
    bist_wdata = {8{32'hA5C3_0F96}};
    load_next  = 255;
    @(negedge clk);
    bist_we = 1'b0;
    @(negedge clk);
    bist_ce = 1'b0;
    if (csi_rd_data !== {2{bist_wdata}}) begin
      $error("BIST read back %h", csi_rd_data);
      errors++;
    end
    bist_mode = 1'b0;
    @(negedge clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4000000;
    $fatal(1, "watchdog");
  end

endmodule
