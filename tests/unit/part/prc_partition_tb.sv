// Unit testbench of prc_partition behind its credit gate
module prc_partition_tb;
  import prc_pkg::*;

  localparam int HALF_PERIOD = 5;

  logic         clk_bb = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_group = '0;
  logic         in_bank = 1'b0;
  logic [95:0]  in_data = '0;
  logic         out_valid;
  logic [95:0]  out_data;
  logic         coef_valid = 1'b0;
  logic         coef_bank = 1'b0;
  logic [7:0]   coef_addr = '0;
  logic [1:0]   coef_slice = '0;
  logic [127:0] coef_data = '0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic [3:0]   scan_out;

  always #HALF_PERIOD clk_bb = ~clk_bb;

  prc_partition dut (
    .clk_bb     (clk_bb),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_group   (in_group),
    .in_bank    (in_bank),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .coef_valid (coef_valid),
    .coef_bank  (coef_bank),
    .coef_addr  (coef_addr),
    .coef_slice (coef_slice),
    .coef_data  (coef_data),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  // Credit gate, ingress and spine stages of the top
  logic gate_rst_n = 1'b0;
  logic want = 1'b0;
  logic allow;
  logic enter;
  logic allow_idle;
  logic allow_spend;

  prc_credit_gate u_gate (
    .clk         (clk_bb),
    .rst_n       (gate_rst_n),
    .enter       (enter),
    .allow_idle  (allow_idle),
    .allow_spend (allow_spend)
  );

  // The unit bench reads the gate's credit directly: a group may enter in any cycle that starts with 16.
  assign allow = u_gate.credit >= 16;
  assign enter = want && allow;

  // Coefficient and vector models
  logic [383:0] matrix [2][256];
  logic         active_bank = 1'b0;
  logic         shadow_open = 1'b0;
  int           errors = 0;
  int           checked = 0;
  int           edge_count = 0;
  int           largest_owed = -1;
  int           late_starts = 0;

  typedef struct {
    logic [95:0] y;
    int          capture_edge;
  } expect_t;

  expect_t     expected [$];
  logic [95:0] ingress_data;
  logic [7:0]  ingress_group;
  logic        ingress_bank;
  logic        ingress_valid = 1'b0;

  function automatic logic [11:0] random_value(input int magnitude_bits);
    int value;
    value = $urandom_range((1 << magnitude_bits) - 1, 0) - (1 << (magnitude_bits - 1));
    if ($urandom_range(31, 0) == 0) begin
      value = ($urandom_range(1, 0) == 1) ? 2047 : -2048;
    end
    return 12'(value);
  endfunction

  // One bin in eight is -2048 - 2048j, whose square has the widest product component (2^23).
  function automatic logic [23:0] random_bin(input int magnitude_bits);
    if ($urandom_range(7, 0) == 0) begin
      return {12'h800, 12'h800};
    end
    return {random_value(magnitude_bits), random_value(magnitude_bits)};
  endfunction

  function automatic logic [383:0] random_matrix();
    logic [383:0] word;
    int           magnitude_bits;
    magnitude_bits = $urandom_range(12, 6);
    for (int j = 0; j < 16; j++) begin
      word[24 * j +: 24] = random_bin(magnitude_bits);
    end
    return word;
  endfunction

  function automatic logic [95:0] random_vector();
    logic [95:0] vector;
    int          magnitude_bits;
    magnitude_bits = $urandom_range(12, 8);
    for (int k = 0; k < 4; k++) begin
      vector[24 * k +: 24] = random_bin(magnitude_bits);
    end
    return vector;
  endfunction

  function automatic logic [11:0] round_saturate(input longint value);
    longint rounded;
    rounded = (value + 1024) >>> 11;
    if (rounded > 2047) begin
      return 12'h7ff;
    end
    if (rounded < -2048) begin
      return 12'h800;
    end
    return 12'(rounded);
  endfunction

  function automatic logic [95:0] precode(input logic [383:0] word, input logic [95:0] x);
    logic [95:0] y;
    for (int m = 0; m < 4; m++) begin
      longint sum_re;
      longint sum_im;
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < 4; k++) begin
        longint a;
        longint b;
        longint c;
        longint d;
        a = longint'($signed(word[24 * (4 * m + k) + 12 +: 12]));
        b = longint'($signed(word[24 * (4 * m + k) +: 12]));
        c = longint'($signed(x[24 * k + 12 +: 12]));
        d = longint'($signed(x[24 * k +: 12]));
        sum_re = sum_re + a * c - b * d;
        sum_im = sum_im + a * d + b * c;
      end
      y[24 * m +: 24] = {round_saturate(sum_re), round_saturate(sum_im)};
    end
    return y;
  endfunction

  // Ingress register (edge 0) and spine stage (edge 1); the partition captures at edge 2.
  always_ff @(posedge clk_bb) begin
    edge_count    <= edge_count + 1;
    ingress_valid <= enter;
    if (enter) begin
      ingress_group <= 8'($urandom_range(255, 0));
      ingress_bank  <= active_bank;
      ingress_data  <= random_vector();
    end
    in_valid <= ingress_valid;
    in_group <= ingress_group;
    in_bank  <= ingress_bank;
    in_data  <= ingress_data;
  end

  // Scoreboard, sampled at each edge before it takes effect; edge_count still names the edge before
  always @(posedge clk_bb) begin
    if (rst_n && in_valid) begin
      expect_t item;
      item.y            = precode(matrix[in_bank][in_group], in_data);
      item.capture_edge = edge_count + 1;
      expected.push_back(item);
    end
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: out_valid at edge %0d with no vector in flight", edge_count);
        errors++;
      end else begin
        expect_t item;
        item = expected.pop_front();
        if (edge_count - item.capture_edge != PART_DEPTH) begin
          $display("ERROR: latency %0d, expected %0d", edge_count - item.capture_edge, PART_DEPTH);
          errors++;
        end
        if (out_data !== item.y) begin
          $display("ERROR: edge %0d out_data %h, expected %h", edge_count, out_data, item.y);
          errors++;
        end
        checked++;
      end
    end
    if (rst_n && ($isunknown(out_valid) || $isunknown(bist_done) || $isunknown(bist_fail))) begin
      $display("ERROR: unknown control output at edge %0d", edge_count);
      errors++;
    end
  end

  // Schedule coverage: the most slots owed to an earlier vector when a vector arrives
  always @(posedge clk_bb) begin
    if (rst_n && dut.u_scheduler.arrive) begin
      int owed;
      owed = int'(dut.u_scheduler.owed) * LANE_GRAIN;
      if (owed > largest_owed) begin
        largest_owed = owed;
      end
      if (owed > 0) begin
        late_starts++;
      end
    end
  end

  // Coefficient writes
  task automatic write_slice(input logic bank, input logic [7:0] group, input int slice, input logic [127:0] data);
    coef_valid <= 1'b1;
    coef_bank  <= bank;
    coef_addr  <= group;
    coef_slice <= 2'(slice);
    coef_data  <= data;
    @(posedge clk_bb);
    coef_valid <= 1'b0;
    matrix[bank][group][128 * slice +: 128] = data;
  endtask

  task automatic load_bank(input logic bank);
    for (int g = 0; g < 256; g++) begin
      logic [383:0] word;
      word = random_matrix();
      for (int s = 0; s < 3; s++) begin
        write_slice(bank, 8'(g), s, word[128 * s +: 128]);
      end
    end
  endtask

  // Shadow-bank writes run beside the traffic, and stop while a swap is pending.
  always @(posedge clk_bb) begin
    if (rst_n && shadow_open && !coef_valid && !bist_start && $urandom_range(3, 0) == 0) begin
      logic [7:0]   group;
      int           slice;
      logic [127:0] data;
      group = 8'($urandom_range(255, 0));
      slice = $urandom_range(3, 0);
      data  = {$urandom(), $urandom(), $urandom(), $urandom()};
      coef_valid <= 1'b1;
      coef_bank  <= ~active_bank;
      coef_addr  <= group;
      coef_slice <= 2'(slice);
      coef_data  <= data;
      if (slice < 3) begin
        matrix[~active_bank][group][128 * slice +: 128] = data;
      end
    end else if (shadow_open) begin
      coef_valid <= 1'b0;
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_bb);
  endtask

  task automatic drain();
    want <= 1'b0;
    wait_cycles(LATENCY + 4);
    if (expected.size() != 0) begin
      $display("ERROR: %0d vectors never left", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Arrival patterns
  task automatic full_rate(input int cycles);
    want <= 1'b1;
    wait_cycles(cycles);
  endtask

  task automatic random_rate(input int cycles, input int percent);
    repeat (cycles) begin
      want <= ($urandom_range(99, 0) < percent);
      @(posedge clk_bb);
    end
  endtask

  task automatic bursts(input int count);
    repeat (count) begin
      want <= 1'b0;
      wait_cycles($urandom_range(40, 1));
      want <= 1'b1;
      wait_cycles($urandom_range(24, 1));
    end
  endtask

  task automatic swap_banks();
    shadow_open = 1'b0;
    @(posedge clk_bb);
    coef_valid <= 1'b0;
    @(posedge clk_bb);
    active_bank = ~active_bank;
    // The retired bank is still read by vectors in flight.
    wait_cycles(LATENCY + 4);
    shadow_open = 1'b1;
  endtask

  // Partition reset in mid-traffic, released so that a vector reaches the input register in the second cycle
  // after, the first in which the partition accepts one
  task automatic reset_mid_traffic();
    want <= 1'b1;
    wait_cycles($urandom_range(20, 5));
    shadow_open = 1'b0;
    @(negedge clk_bb);
    rst_n = 1'b0;
    coef_valid <= 1'b0;
    wait_cycles(3);
    @(negedge clk_bb);
    if (out_valid !== 1'b0) begin
      $display("ERROR: out_valid during reset");
      errors++;
    end
    expected.delete();
    while (in_valid || !ingress_valid) begin
      @(negedge clk_bb);
    end

    // The pins are idle in the first cycle out of reset, and the vector now in the ingress register reaches
    // them in the second.
    rst_n = 1'b1;
    @(negedge clk_bb);
    if (!in_valid) begin
      $display("ERROR: no vector in the second cycle after reset");
      errors++;
    end
    shadow_open = 1'b1;
    wait_cycles(60);
  endtask

  task automatic run_bist(input bit inject);
    shadow_open = 1'b0;
    @(posedge clk_bb);
    coef_valid <= 1'b0;
    bist_start <= 1'b1;
    if (inject) begin
      force dut.u_store.u_sram_b1_s2.u_macro.rd_out[77] = 1'b0;
    end
    fork
      begin
        wait (bist_done === 1'b1);
      end
      begin
        wait_cycles(4000);
      end
    join_any
    disable fork;
    wait_cycles(3);
    @(negedge clk_bb);
    if (bist_done !== 1'b1 || bist_fail !== inject) begin
      $display("ERROR: BIST done %b fail %b, expected fail %b", bist_done, bist_fail, inject);
      errors++;
    end
    if (inject) begin
      release dut.u_store.u_sram_b1_s2.u_macro.rd_out[77];
    end
    // The pin register and the engine each take one edge.
    bist_start <= 1'b0;
    wait_cycles(2);
    @(negedge clk_bb);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("ERROR: BIST outputs not cleared after start fell");
      errors++;
    end
  endtask

  // SRAM clocks: out of reset, a macro gets a clock edge only in a cycle in which its chip enable is high
  // (specification, Clock gating). The edge and the enable are compared as the macro's pins see them.
  int sram_edges = 0;
  int sram_edges_idle = 0;

  task automatic sram_edge(input string name, input logic ce);
    if (rst_n === 1'b1) begin
      sram_edges++;
      if (ce !== 1'b1) begin
        if (sram_edges_idle < 5)
          $display("ERROR: %s clocked with ce_in %b at %0t", name, ce, $time);
        sram_edges_idle++;
      end
    end
  endtask

  always @(posedge dut.u_store.u_sram_b0_s0.u_macro.clk) sram_edge("u_sram_b0_s0", dut.u_store.u_sram_b0_s0.u_macro.ce_in);
  always @(posedge dut.u_store.u_sram_b0_s1.u_macro.clk) sram_edge("u_sram_b0_s1", dut.u_store.u_sram_b0_s1.u_macro.ce_in);
  always @(posedge dut.u_store.u_sram_b0_s2.u_macro.clk) sram_edge("u_sram_b0_s2", dut.u_store.u_sram_b0_s2.u_macro.ce_in);
  always @(posedge dut.u_store.u_sram_b1_s0.u_macro.clk) sram_edge("u_sram_b1_s0", dut.u_store.u_sram_b1_s0.u_macro.ce_in);
  always @(posedge dut.u_store.u_sram_b1_s1.u_macro.clk) sram_edge("u_sram_b1_s1", dut.u_store.u_sram_b1_s1.u_macro.ce_in);
  always @(posedge dut.u_store.u_sram_b1_s2.u_macro.clk) sram_edge("u_sram_b1_s2", dut.u_store.u_sram_b1_s2.u_macro.ce_in);

  initial begin
    wait_cycles(4);
    @(negedge clk_bb);
    gate_rst_n = 1'b1;
    rst_n      = 1'b1;

    // Both banks full before traffic. The first write must not come before the second cycle after the release,
    // and shadow writes stay off until the banks are full, because they would meet a load write at one edge.
    wait_cycles(2);
    load_bank(1'b0);
    load_bank(1'b1);
    shadow_open = 1'b1;

    full_rate(3000);
    drain();
    random_rate(3000, 70);
    swap_banks();
    random_rate(2000, 30);
    bursts(120);
    drain();
    swap_banks();
    full_rate(500);
    random_rate(500, 90);
    reset_mid_traffic();
    bursts(40);
    drain();

    // Memory test, clean and with one stuck read bit
    run_bist(1'b0);
    run_bist(1'b1);

    // Expected output: the bench passes only when the schedule reached its worst case.
    if (largest_owed != LANES - LANE_GRAIN) begin
      $display("ERROR: largest owed slots %0d, the worst case is %0d", largest_owed, LANES - LANE_GRAIN);
      errors++;
    end
    $display("SRAM clock edges out of reset: %0d, with the chip enable low: %0d", sram_edges, sram_edges_idle);
    if (sram_edges_idle != 0 || sram_edges == 0) begin
      $display("ERROR: SRAM clocks not gated by their chip enables");
      errors++;
    end
    $display("LANES %0d PART_DEPTH %0d: %0d vectors checked, %0d started behind an earlier vector, largest owed %0d",
             LANES, PART_DEPTH, checked, late_starts, largest_owed);
    if (errors == 0 && checked > 0) begin
      $display("%0d passed, 0 failed", checked);
    end else begin
      $display("%0d passed, %0d failed", checked, errors);
      $fatal(1, "partition unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(HALF_PERIOD * 2 * 60000);
    $fatal(1, "watchdog: bench did not finish");
  end

endmodule
