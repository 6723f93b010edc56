// Top-level testbench of halimede_prc
`timescale 1ns/1ps
module halimede_tb;
  import halimede_tb_pkg::*;

  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_DATA     = 1;
  localparam int TRAFFIC_TRAINING = 2;
  localparam int TRAFFIC_MIX      = 3;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST  = 4'h8;
  localparam logic [3:0] IR_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam logic [31:0] IDCODE       = 32'h14A11001;
  localparam int          STATUS_BITS  = 136;
  localparam int          MBIST_BITS   = 11;
  localparam int          LANES        = 12;
  localparam int          LATENCY      = 13;

  typedef struct {
    int         lanes;
    int         latency;
    logic [3:0] overrun;
    int         drops [4];
    int         fb_errors;
    int         set_count;
    int         set_cycles;
    int         seq_state;
  } status_t;

  // Clocks
  logic clk_bb;
  logic clk_fb;
  logic tck;

  function automatic real period_ns();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.709;
    return value;
  endfunction

  initial begin
    int period_ps;
    period_ps = int'(period_ns() * 1000.0 + 0.5);
    clk_bb = 1'b0;
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      clk_bb = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk_bb = 1'b0;
    end
  end

  initial begin
    clk_fb = 1'b0;
    #0.263;
    forever begin
      #1.0 clk_fb = ~clk_fb;
    end
  end

  // tck stands still while the TAP is parked
  bit tap_parked;

  initial begin
    tck = 1'b0;
    #3.117;
    forever begin
      wait (!tap_parked);
      #10.0 tck = ~tck;
    end
  end

  // Ports of the design
  logic             rst_bb_n;
  logic             rst_fb_n;
  logic             trst_n;
  logic [3:0][95:0] stream_data;
  logic [3:0]       stream_valid;
  logic [3:0]       stream_first;
  logic [3:0]       stream_last;
  logic [3:0][1:0]  stream_kind;
  logic [3:0]       stream_ready;
  logic [3:0][95:0] chain_data;
  logic [3:0]       chain_valid;
  logic [3:0]       chain_first;
  logic [3:0]       chain_last;
  logic [3:0][1:0]  chain_kind;
  logic [3:0]       chain_ready;
  logic [31:0]      fb_data;
  logic             fb_valid;
  logic             fb_last;
  logic             fb_ready;
  logic             tms;
  logic             tdi;
  logic             tdo;
  logic             pwr_sleep;
  logic             pwr_good;
  logic             pwr_off_ack;
  logic             pwr_off_req;
  logic             scan_en;
  logic             test_mode;
  logic [15:0]      scan_in;
  logic [15:0]      scan_out;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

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
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .pwr_sleep     (pwr_sleep),
    .pwr_good      (pwr_good),
    .pwr_off_ack   (pwr_off_ack),
    .pwr_off_req   (pwr_off_req),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench components
  halimede_tb_traffic u_traffic (
    .clk_bb       (clk_bb),
    .rst_bb_n     (rst_bb_n),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .stream_first (stream_first),
    .stream_last  (stream_last),
    .stream_kind  (stream_kind),
    .stream_ready (stream_ready),
    .chain_data   (chain_data),
    .chain_valid  (chain_valid),
    .chain_first  (chain_first),
    .chain_last   (chain_last),
    .chain_kind   (chain_kind),
    .chain_ready  (chain_ready)
  );

  halimede_tb_feedback u_feedback (
    .clk_fb   (clk_fb),
    .rst_fb_n (rst_fb_n),
    .rst_bb_n (rst_bb_n),
    .bb_cycle (u_traffic.cycle),
    .fb_data  (fb_data),
    .fb_valid (fb_valid),
    .fb_last  (fb_last),
    .fb_ready (fb_ready)
  );

  halimede_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  halimede_tb_power u_power (
    .bb_cycle    (u_traffic.cycle),
    .pwr_off_req (pwr_off_req),
    .pwr_sleep   (pwr_sleep),
    .pwr_good    (pwr_good),
    .pwr_off_ack (pwr_off_ack)
  );

  // Vector sets of the reference model
  logic [31:0] csi_file [5][4096];
  coef_t       coef_file [5][GROUPS];
  logic [23:0] cfg_file [5][2];
  beat_t       data_in_file [1024];
  beat_t       data_out_file [1024];

  // What the CSI store and the configuration registers hold, as far as the bench has sent them
  csi_t        csi_store [GROUPS];
  csi_t        csi_previous [GROUPS];
  bit          csi_known [GROUPS];
  longint      cfg_alpha;
  int          cfg_shift;
  int          generations;

  string       test;
  bit          started;
  int          seed;
  longint      watchdog_cycles;
  int          traffic_mode;
  int          traffic_beats;
  int          traffic_skew;
  int          traffic_gap;
  status_t     status;
  longint      reset_release_cycle;
  int          release_requests;
  int          map_ticket;
  logic [STATUS_BITS-1:0] status_bits;

  function automatic csi_t csi_record(int set, int group);
    csi_t record;
    for (int i = 0; i < 16; i++)
      record[32 * i +: 32] = csi_file[set][16 * group + i];
    return record;
  endfunction

  task automatic load_set(int set);
    logic [31:0] csi_words [4096];
    coef_t       coef_words [GROUPS];
    logic [23:0] cfg_words [2];
    $readmemh($sformatf("tests/cases/csi_set%0d.hex", set), csi_words);
    $readmemh($sformatf("tests/cases/coef_set%0d.hex", set), coef_words);
    $readmemh($sformatf("tests/cases/cfg_set%0d.hex", set), cfg_words);
    for (int i = 0; i < 4096; i++)
      csi_file[set][i] = csi_words[i];
    for (int g = 0; g < GROUPS; g++)
      coef_file[set][g] = coef_words[g];
    cfg_file[set][0] = cfg_words[0];
    cfg_file[set][1] = cfg_words[1];
  endtask

  // Model cross-check: the bench's own arithmetic must give the model's coefficient words and data
  task automatic check_vectors();
    quad_t x;
    quad_t y;
    int mismatches;
    mismatches = 0;
    for (int set = 0; set < 5; set++)
      for (int g = 0; g < GROUPS; g++)
        if (zf_precoder(csi_record(set, g), longint'(cfg_file[set][0]), int'(cfg_file[set][1])) !== coef_file[set][g])
          mismatches++;
    for (int n = 0; n < 256; n++) begin
      for (int k = 0; k < 4; k++)
        x[k] = data_in_file[4 * n + k];
      y = precode(coef_file[0][n], x);
      for (int m = 0; m < 4; m++)
        if (y[m] !== data_out_file[4 * n + m])
          mismatches++;
    end
    if (mismatches != 0)
      bench_error($sformatf("%0d coefficient words or chain beats of tests/cases differ from the bench's arithmetic",
                            mismatches));
  endtask

  // Generations of precoders, predicted from the CSI and configuration that the bench has sent
  function automatic int define_generation();
    int gen;
    gen = generations++;
    for (int g = 0; g < GROUPS; g++)
      gen_word[gen][g] = csi_known[g] ? zf_precoder(csi_store[g], cfg_alpha, cfg_shift) : 'x;
    gen_mixed[gen] = 0;
    return gen;
  endfunction

  // Banks cleared by MBIST
  function automatic int define_zero_generation();
    int gen;
    gen = generations++;
    for (int g = 0; g < GROUPS; g++)
      gen_word[gen][g] = '0;
    gen_mixed[gen] = 0;
    return gen;
  endfunction

  // Each group from the record it held before (csi_previous) or from the one now in csi_store
  function automatic int define_mixed_generation();
    int gen;
    gen = generations++;
    for (int g = 0; g < GROUPS; g++) begin
      gen_word[gen][g] = zf_precoder(csi_previous[g], cfg_alpha, cfg_shift);
      gen_other[gen][g] = zf_precoder(csi_store[g], cfg_alpha, cfg_shift);
      group_new[g] = 0;
    end
    gen_mixed[gen] = 1;
    return gen;
  endfunction

  // Feedback
  task automatic load_csi(int set, int first, int count);
    int ticket;
    for (int g = first; g < first + count; g++)
      ticket = u_feedback.send_csi(g, csi_record(set, g));
    u_feedback.wait_ticket(ticket);
    for (int g = first; g < first + count; g++) begin
      csi_store[g] = csi_record(set, g);
      csi_known[g] = 1;
    end
  endtask

  task automatic write_config(int set);
    int ticket;
    ticket = u_feedback.send_config(8'h00, 32'(cfg_file[set][0]));
    ticket = u_feedback.send_config(8'h01, 32'(cfg_file[set][1]));
    u_feedback.wait_ticket(ticket);
    cfg_alpha = longint'(cfg_file[set][0]);
    cfg_shift = int'(cfg_file[set][1]);
  endtask

  // A new map applies from the next block; 200 cycles after the write is accepted it must have landed.
  task automatic write_map(logic [7:0] map);
    int ticket;
    map_next = map;
    ticket = u_feedback.send_config(8'h02, 32'(map));
    u_feedback.wait_ticket(ticket);
    cycles(200);
    map_committed = map;
  endtask

  // CHAIN_MUTE takes its low four bits and applies from the next block at the egress. 200 cycles after the write
  // is accepted it must have landed.
  task automatic write_mute(logic [31:0] value);
    int ticket;
    mute_next = value[3:0];
    ticket = u_feedback.send_config(8'h04, value);
    u_feedback.wait_ticket(ticket);
    cycles(200);
    mute_committed = value[3:0];
  endtask

  task automatic compute(output longint sent_cycle);
    int ticket;
    ticket = u_feedback.send_compute();
    u_feedback.wait_ticket(ticket);
    sent_cycle = u_feedback.ticket_cycle[ticket];
  endtask

  // TAP registers
  // Counters reach the snapshot every 256 clk_bb cycles and the TAP within four tck periods, so a read waits
  // 400 cycles to see every event before it.
  task automatic read_status(output status_t value);
    logic [3:0] captured;
    cycles(400);
    u_tap.shift_ir(IR_STATUS, captured);
    scan_status(value);
  endtask

  // A DR scan of STATUS, with STATUS already in the instruction register
  task automatic scan_status(output status_t value);
    logic [255:0] bits;
    u_tap.shift_dr(STATUS_BITS, '0, bits);
    value.lanes = int'(bits[3:0]);
    value.latency = int'(bits[7:4]);
    value.seq_state = int'(bits[11:8]);
    value.overrun = bits[15:12];
    value.fb_errors = int'(bits[31:16]);
    value.set_count = int'(bits[47:32]);
    value.set_cycles = int'(bits[71:48]);
    for (int c = 0; c < 4; c++)
      value.drops[c] = int'(bits[72 + 16 * c +: 16]);
    status_bits = bits[STATUS_BITS - 1:0];
    if ($isunknown(status_bits))
      bench_error($sformatf("STATUS has unknown bits: %h", status_bits));
  endtask

  function automatic logic [STATUS_BITS-1:0] status_word(status_t value);
    logic [STATUS_BITS-1:0] word;
    word[3:0] = 4'(value.lanes);
    word[7:4] = 4'(value.latency);
    word[11:8] = 4'(value.seq_state);
    word[15:12] = value.overrun;
    word[31:16] = 16'(value.fb_errors);
    word[47:32] = 16'(value.set_count);
    word[71:48] = 24'(value.set_cycles);
    for (int c = 0; c < 4; c++)
      word[72 + 16 * c +: 16] = 16'(value.drops[c]);
    return word;
  endfunction

  // Every bit of STATUS against the whole expected word
  task automatic check_status(status_t expected, string what);
    logic [STATUS_BITS-1:0] word;
    word = status_word(expected);
    read_status(status);
    if (status_bits !== word)
      bench_error($sformatf("%s: STATUS %h, expected %h, differing bits %h", what, status_bits, word,
                            status_bits ^ word));
  endtask

  function automatic void note(string text);
    $display("[%0d ns, cycle %0d] %s", longint'($realtime), u_traffic.cycle, text);
  endfunction

  // Waits
  task automatic cycles(int count);
    repeat (count) @(posedge clk_bb);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!u_traffic.idle() && waited < limit) begin
      @(posedge clk_bb);
      waited++;
    end
    if (!u_traffic.idle())
      bench_error($sformatf("traffic did not drain within %0d cycles", limit));
  endtask

  task automatic wait_generation(int gen, int limit, string what);
    int waited;
    waited = 0;
    while (!(last_path == PATH_FUNC && last_data_gen >= gen) && waited < limit) begin
      @(posedge clk_bb);
      waited++;
    end
    if (!(last_path == PATH_FUNC && last_data_gen >= gen))
      bench_error($sformatf("%s: no data block used generation %0d within %0d cycles", what, gen, limit));
  endtask

  task automatic wait_path(int path, int limit, string what);
    int waited;
    waited = 0;
    while (last_path != path && waited < limit) begin
      @(posedge clk_bb);
      waited++;
    end
    if (last_path != path)
      bench_error($sformatf("%s: no block took path %0d within %0d cycles", what, path, limit));
  endtask

  // Only the low 48 bits of STATUS are shifted out, which is enough for the set count
  task automatic read_set_count(output int count);
    logic [255:0] bits;
    u_tap.read_register(IR_STATUS, 48, bits);
    count = int'(bits[47:32]);
  endtask

  task automatic wait_set_count(int count, int limit, string what);
    longint start;
    int sets;
    start = u_traffic.cycle;
    read_set_count(sets);
    while (sets < count && u_traffic.cycle - start < limit) begin
      cycles(500);
      read_set_count(sets);
    end
    if (sets < count)
      bench_error($sformatf("%s: set count %0d, expected %0d within %0d cycles", what, sets, count, limit));
  endtask

  // Background traffic: keeps two blocks queued ahead of the streams
  always @(posedge clk_bb) begin
    int kind;
    int beats;
    logic [3:0][7:0] skew;
    if (traffic_mode != TRAFFIC_OFF && u_traffic.blocks_ahead() < 2) begin
      case (traffic_mode)
        TRAFFIC_DATA: begin
          kind = KIND_DATA;
          beats = traffic_beats;
        end
        TRAFFIC_TRAINING: begin
          kind = ($urandom % 2) ? KIND_TRAINING : KIND_GUARD;
          beats = 1 + $urandom % traffic_beats;
        end
        default: begin
          kind = ($urandom % 2) ? KIND_DATA : (($urandom % 2) ? KIND_TRAINING : KIND_GUARD);
          beats = 1 + $urandom % traffic_beats;
        end
      endcase
      skew = '0;
      if (traffic_skew != 0)
        for (int k = 0; k < 4; k++)
          skew[k] = 8'($urandom % (traffic_skew + 1));
      void'(u_traffic.add_block(2'(kind), beats, 0, skew, traffic_gap));
    end
  end

  // Cycle of the last release of rst_bb_n
  longint bb_release_cycle;

  initial
    bb_release_cycle = 0;

  always @(posedge rst_bb_n)
    bb_release_cycle = u_traffic.cycle;

  // Resets: all three from time 0, released at unrelated times
  task automatic pulse_bb_reset(int length);
    longint release_cycle;
    longint accepted;
    @(posedge clk_bb);
    #(0.21);
    rst_bb_n = 1'b0;
    expect_after_bb_reset();
    cycles(length);
    #(0.13);
    rst_bb_n = 1'b1;

    // The beat presented through the reset is taken within 4 cycles
    release_cycle = u_traffic.cycle;
    reset_release_cycle = release_cycle;
    accepted = u_traffic.last_accept_cycle;
    for (int i = 0; i < 8 && u_traffic.last_accept_cycle == accepted; i++)
      @(posedge clk_bb);
    if (u_traffic.last_accept_cycle == accepted || u_traffic.last_accept_cycle > release_cycle + 4)
      bench_error($sformatf("no stream beat accepted within 4 cycles after rst_bb_n (released at cycle %0d)",
                            release_cycle));
  endtask

  // After rst_bb_n the design is isolated and in bypass, with the configuration at its reset values,
  // and it reloads the set from the CSI store once the rail is good.
  function automatic void expect_after_bb_reset();
    int gen;
    cfg_alpha = 24'h000100;
    cfg_shift = 1;
    map_committed = MAP_IDENTITY;
    map_next = MAP_IDENTITY;
    mute_committed = '0;
    mute_next = '0;
    last_path = 0;
    last_data_gen = -1;
    gen = define_generation();
    gen_floor = gen;
    gen_top = gen;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_FUNC;
    path_required = 0;
  endfunction

  // Assertions are judged only once the resets have acted, since synchronous resets need a few edges to settle
  // state that starts unknown.
  //
  // The simulators apply an asynchronous reset only at an edge of its net, and the TAP's reset synchronizer may
  // start at 0. trst_n is therefore asserted with test_mode at 1 for a moment, where the synchronizer passes the
  // pin, so that tck_rst_n falls whatever state the TAP starts in. A parked TAP keeps trst_n low.
  initial begin
    $assertoff;
    rst_bb_n = 1'b0;
    rst_fb_n = 1'b0;
    trst_n = 1'b1;
    test_mode = 1'b1;
    #(0.05) trst_n = 1'b0;
    #(0.05) test_mode = 1'b0;
    #(19.9) $asserton;
    #(3.3) rst_bb_n = 1'b1;
    #(8.1) rst_fb_n = 1'b1;
    #(14.2);
    if (!tap_parked)
      trst_n = 1'b1;
  end

  // A parked TAP has trst_n low and tck stopped from power-up, as a board that leaves the TAP unused holds it.
  // tdo must stay 0 throughout. Unparking starts tck and releases trst_n between two tck edges.
  task automatic unpark_tap();
    if (tdo !== 1'b0)
      bench_error($sformatf("tdo is %b with trst_n held low and tck stopped", tdo));
    tap_parked = 0;
    repeat (3) @(posedge tck);
    #(7.0);
    trst_n = 1'b1;
  endtask

  // Bring-up: CSI and configuration are loaded while the rail is held off, then the rail comes up and the
  // sequencer reloads them into the partitions.
  task automatic bring_up(int set, int groups, int mode, int beats);
    int gen;
    longint start;

    wait (rst_bb_n && rst_fb_n && (trst_n || tap_parked));
    cycles(8);
    u_traffic.reset_applied = 1;
    u_feedback.reset_applied = 1;
    u_power.reset_applied = 1;

    traffic_mode = mode;
    traffic_beats = beats;
    write_config(set);
    load_csi(set, 0, groups);

    gen = define_generation();
    gen_floor = gen;
    gen_top = gen;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_FUNC;
    path_required = 0;
    start = u_traffic.cycle;
    u_power.rail_allowed = 1;
    wait_path(PATH_FUNC, 60000, "bring-up");
    note($sformatf("functional %0d cycles after the rail was allowed on", u_traffic.cycle - start));
  endtask

  // Runs that need no precoding keep the rail off, so every block takes the pass-through path
  task automatic start_bypass(int mode, int beats);
    wait (rst_bb_n && rst_fb_n && (trst_n || tap_parked));
    cycles(8);
    u_traffic.reset_applied = 1;
    u_feedback.reset_applied = 1;
    u_power.reset_applied = 1;
    traffic_mode = mode;
    traffic_beats = beats;
    path_allowed = PATH_BYPASS;
    path_required = PATH_BYPASS;
  endtask

  // Runs
  task automatic run_workload();
    logic [255:0] bits;
    longint command_cycle;
    longint bench_cycles;
    int gen;
    real rate;

    // Set 3 gives every group a precoder that differs from its neighbour's in all entries
    bring_up(3, 256, TRAFFIC_DATA, 256);
    void'(u_traffic.add_block(KIND_DATA, 256, 3));

    // Sustained data while the engine computes the same channels with set 0's output gain
    u_traffic.measuring = 1;
    write_config(0);
    gen = define_generation();
    gen_top = gen;
    compute(command_cycle);
    wait_generation(gen, 45000, "workload");
    bench_cycles = first_gen_cycle[gen] - command_cycle;
    traffic_mode = TRAFFIC_OFF;
    wait_idle(2000);
    u_traffic.measuring = 0;

    // The TAP was parked through bring-up and the set. Once it runs it must show no memory test.
    unpark_tap();
    u_tap.read_register(IR_MBIST, MBIST_BITS, bits);
    if (bits[MBIST_BITS - 1:0] !== '0)
      bench_error($sformatf("MBIST register %b after a run with the TAP parked, expected all 0",
                            bits[MBIST_BITS - 1:0]));
    read_status(status);
    if (status.set_cycles > bench_cycles || bench_cycles > status.set_cycles + 600)
      bench_error($sformatf("STATUS set time %0d against %0d cycles seen from the command to the first block",
                            status.set_cycles, bench_cycles));
    if (status.latency != latency_max)
      bench_error($sformatf("STATUS LATENCY %0d, measured %0d", status.latency, latency_max));
    rate = 4000.0 * real'(u_traffic.measure_beats - 1) / real'(u_traffic.measure_last - u_traffic.measure_first);
    $display("FIGURE lanes %0d", status.lanes);
    $display("FIGURE bins_per_kcycle %0.1f", rate);
    $display("FIGURE set_cycles %0d", (status.set_cycles > bench_cycles) ? status.set_cycles : bench_cycles);
    $display("set time: %0d cycles in STATUS, %0d from command to first block", status.set_cycles, bench_cycles);
  endtask

  task automatic run_blocks();
    logic [7:0] maps [4] = '{8'h1B, 8'h00, 8'h93, 8'hE4};
    int beats [8] = '{1, 2, 3, 64, 255, 256, 17, 128};

    bring_up(2, 256, TRAFFIC_MIX, 16);
    write_map(8'h4E);

    // Every size at both ends, of every kind
    traffic_mode = TRAFFIC_OFF;
    for (int i = 0; i < 8; i++) begin
      void'(u_traffic.add_block(KIND_TRAINING, beats[i]));
      void'(u_traffic.add_block(KIND_DATA, beats[i]));
      void'(u_traffic.add_block(KIND_GUARD, beats[i]));
      void'(u_traffic.add_block(KIND_DATA, beats[7 - i], 1));
    end
    void'(u_traffic.add_block(KIND_RESERVED, 9));
    wait_idle(20000);

    // Broken framing. A beat with no block open starts a block at group 0 and takes the path of its own kind, a
    // _first inside an open block starts a new block, and the group index wraps after 256 beats.
    void'(u_traffic.add_block(KIND_DATA, 12));
    u_traffic.break_framing(u_traffic.add_block(KIND_DATA, 9), 1, 0);
    u_traffic.break_framing(u_traffic.add_block(KIND_TRAINING, 5), 1, 0);
    u_traffic.break_framing(u_traffic.add_block(KIND_DATA, 7), 1, 1);
    void'(u_traffic.add_block(KIND_GUARD, 6));
    u_traffic.break_framing(u_traffic.add_block(KIND_DATA, 10), 0, 1);
    void'(u_traffic.add_block(KIND_DATA, 4));
    void'(u_traffic.add_block(KIND_DATA, 300));
    wait_idle(3000);

    // Map writes while blocks are open
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 256;
    for (int i = 0; i < 4; i++) begin
      cycles(300 + $urandom % 200);
      write_map(maps[i]);
    end
    traffic_mode = TRAFFIC_OFF;
    wait_idle(5000);
    u_traffic.check_block_rates();
  endtask

  task automatic run_csi_race();
    longint command_cycle;
    longint held_start;
    real slot;
    int sets;
    int mixed;
    int ticket;
    int renewed;

    // Every chain stays low for the whole run, which must change nothing but the drop counters, and those
    // saturate at 0xFFFF
    for (int c = 0; c < 4; c++)
      u_traffic.ready_mode[c] = 2;
    bring_up(0, 256, TRAFFIC_DATA, 256);
    read_status(status);
    sets = status.set_count;
    slot = real'(status.set_cycles) / 256.0;

    // A second command during a set is held and starts as that set ends. Records of groups 0 to 7 land before
    // it starts, so the held set must use them.
    compute(command_cycle);
    for (int g = 0; g < 8; g++)
      ticket = u_feedback.send_csi(g, csi_record(3, g));
    ticket = u_feedback.send_compute();
    u_feedback.wait_ticket(ticket);
    for (int g = 0; g < GROUPS; g++) begin
      csi_previous[g] = (g < 8) ? csi_record(3, g) : csi_store[g];
      csi_store[g] = csi_record(3, g);
    end
    mixed = define_mixed_generation();
    gen_top = mixed;

    // The other records arrive at the held set's pace, drifting from one group before to one group after its
    // read of the group, so some land in the very cycle of the read
    held_start = command_cycle + 8 + status.set_cycles;
    for (int g = 8; g < GROUPS; g++) begin
      while (real'(u_traffic.cycle - held_start) < real'(g) * slot * (1.0 + 2.0 / 256.0) - slot - 60.0)
        @(posedge clk_bb);
      ticket = u_feedback.send_csi(g, csi_store[g]);
      u_feedback.wait_ticket(ticket);
    end

    // The held set latched ALPHA and OUT_SHIFT when it started, so a write now applies only to a later set
    write_config(1);
    wait_set_count(sets + 2, 90000, "csi_race");
    gen_floor = mixed;
    wait_generation(mixed, 3000, "csi_race");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(2000);
    renewed = 0;
    for (int g = 0; g < GROUPS; g++)
      renewed += group_new[g];
    note($sformatf("the held set took the new record in %0d of groups 8 to 255", renewed));
    read_status(status);
    for (int c = 0; c < 4; c++)
      if (status.drops[c] != 65535 || !status.overrun[c] || chain_drops[c] <= 65535)
        bench_error($sformatf("chain %0d: STATUS drop count %0d overrun %0b after %0d drops, expected 65535 1", c,
                              status.drops[c], status.overrun[c], chain_drops[c]));
  endtask

  task automatic send_malformed();
    logic [31:0] packet [$];
    int ticket;
    packet = '{32'h0000_0000};
    ticket = u_feedback.send(packet);
    packet = '{32'h5000_0000, 32'h1, 32'h2};
    ticket = u_feedback.send(packet);
    packet = '{32'h1000_0003, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8, 32'h9, 32'ha};
    ticket = u_feedback.send(packet);
    packet = '{32'h2000_0200, 32'h1B, 32'h0};
    ticket = u_feedback.send(packet);
    packet = '{32'h3000_0000, 32'h0};
    ticket = u_feedback.send(packet);
    packet = '{32'h1000_0004, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8, 32'h9, 32'ha, 32'hb, 32'hc,
               32'hd, 32'he, 32'hf, 32'h10, 32'h11};
    ticket = u_feedback.send(packet);
    ticket = u_feedback.send_config(8'h05, 32'h0);
    ticket = u_feedback.send_config(8'h04, 32'h0);
    ticket = u_feedback.send_csi(3, csi_record(0, 3));
    u_feedback.wait_ticket(ticket);
  endtask

  task automatic run_chain_ready();
    longint expected_drops [4];
    status_t expected;
    logic [31:0] packet [$];
    logic [31:0] header;
    longint command_cycle;
    int ticket;

    start_bypass(TRAFFIC_MIX, 64);
    cycles(2000);

    // Ready low at random inside and between blocks on chain 1, for whole stretches on chain 2
    u_traffic.ready_mode[1] = 1;
    traffic_mode = TRAFFIC_MIX;
    for (int i = 0; i < 6; i++) begin
      cycles(500);
      u_traffic.ready_mode[2] = 2;
      cycles(37 + 50 * i);
      u_traffic.ready_mode[2] = 0;
    end
    traffic_mode = TRAFFIC_OFF;
    wait_idle(2000);
    u_traffic.ready_mode[1] = 0;
    cycles(4);

    read_status(status);
    for (int c = 0; c < 4; c++) begin
      expected_drops[c] = (chain_drops[c] > 65535) ? 65535 : chain_drops[c];
      if (status.drops[c] != expected_drops[c] || status.overrun[c] != (chain_drops[c] != 0))
        bench_error($sformatf("chain %0d: STATUS drop count %0d overrun %0b, bench counted %0d", c, status.drops[c],
                              status.overrun[c], chain_drops[c]));
    end
    if (chain_drops[1] == 0 || chain_drops[2] == 0)
      bench_error("the run dropped no beats");

    // Malformed packets are dropped whole and counted once each. A CHAIN_MUTE write and a good record after them
    // are not counted.
    send_malformed();
    read_status(status);
    if (status.fb_errors != 7)
      bench_error($sformatf("fb errors %0d after seven malformed packets", status.fb_errors));

    // Clear, then one short drop inside a block on chain 3
    ticket = u_feedback.send_config(8'h03, 32'h0);
    u_feedback.wait_ticket(ticket);
    cycles(100);
    for (int c = 0; c < 4; c++)
      chain_drops[c] = 0;
    read_status(status);
    if (status.overrun != 4'b0000 || status.drops[0] != 0 || status.drops[1] != 0 || status.drops[2] != 0 ||
        status.drops[3] != 0 || status.fb_errors != 0)
      bench_error($sformatf("STATUS not cleared: overrun %b drops %0d %0d %0d %0d", status.overrun, status.drops[0],
                            status.drops[1], status.drops[2], status.drops[3]));
    void'(u_traffic.add_block(KIND_DATA, 64));
    void'(u_traffic.add_block(KIND_TRAINING, 64));
    cycles(40);
    u_traffic.ready_mode[3] = 2;
    cycles(7);
    u_traffic.ready_mode[3] = 0;
    wait_idle(2000);
    read_status(status);
    if (status.overrun != 4'b1000 || status.drops[3] != chain_drops[3] || chain_drops[3] == 0)
      bench_error($sformatf("after the clear: overrun %b, chain 3 drops %0d, bench counted %0d", status.overrun,
                            status.drops[3], chain_drops[3]));

    // Eight sets with the rail off, whose writes are lost but which still count
    load_csi(0, 0, 256);
    for (int n = 1; n <= 8; n++) begin
      compute(command_cycle);
      wait_set_count(n, 40000, "sets with the rail off");
    end

    // One-word packets of every type but the compute command, all dropped. 3,000 of them set bit 11 of the fb
    // error counter and a mix of lower bits.
    for (int i = 0; i < 3000; i++) begin
      header = 32'(mix(32'(i)));
      if (header[31:28] == 4'h3)
        header[31:28] = 4'h0;
      packet = '{header};
      ticket = u_feedback.send(packet);
    end
    u_feedback.wait_ticket(ticket);

    // The rail was never allowed on, so the sequencer still waits for pwr_good
    expected.lanes = LANES;
    expected.latency = LATENCY;
    expected.seq_state = 7;
    expected.overrun = 4'b1000;
    expected.fb_errors = 3000;
    expected.set_count = 8;
    expected.set_cycles = 33895;
    for (int c = 0; c < 4; c++)
      expected.drops[c] = int'(chain_drops[c]);
    check_status(expected, "after eight sets and 3,000 dropped packets");

    run_clear_copies();
  endtask

  // STATUS copies around a STATUS_CLEAR
  // Chains 0, 2 and 3 drop a whole 90-beat training block and one packet of unknown type is dropped. STATUS_CLEAR is
  // then written with STATUS in the instruction register, and STATUS is captured some cycles later. Each capture
  // must show the three cleared fields either all cleared or all as they were.
  task automatic dirty_status();
    logic [31:0] packet [$];
    int ticket;

    for (int c = 0; c < 4; c++)
      chain_drops[c] = 0;
    u_traffic.ready_mode[0] = 2;
    u_traffic.ready_mode[2] = 2;
    u_traffic.ready_mode[3] = 2;
    cycles(2);
    void'(u_traffic.add_block(KIND_TRAINING, 90));
    wait_idle(1000);
    u_traffic.ready_mode[0] = 0;
    u_traffic.ready_mode[2] = 0;
    u_traffic.ready_mode[3] = 0;

    packet = '{32'h4000_0000};
    ticket = u_feedback.send(packet);
    u_feedback.wait_ticket(ticket);
    if (chain_drops[0] != 90 || chain_drops[1] != 0 || chain_drops[2] != 90 || chain_drops[3] != 90)
      bench_error($sformatf("the training block dropped %0d %0d %0d %0d beats, expected 90 0 90 90", chain_drops[0],
                            chain_drops[1], chain_drops[2], chain_drops[3]));
  endtask

  function automatic bit status_dirty(status_t value);
    return value.fb_errors == 1 && value.overrun == 4'b1101 && value.drops[0] == 90 && value.drops[1] == 0 &&
           value.drops[2] == 90 && value.drops[3] == 90;
  endfunction

  function automatic bit status_clean(status_t value);
    return value.fb_errors == 0 && value.overrun == 4'b0000 && value.drops[0] == 0 && value.drops[1] == 0 &&
           value.drops[2] == 0 && value.drops[3] == 0;
  endfunction

  // Rising edges of clk_bb up to a moment, as the traffic monitor counts them
  function automatic longint cycle_at(realtime moment, output bit on_edge);
    longint period_ps;
    longint moment_ps;
    period_ps = longint'(period_ns() * 1000.0 + 0.5);
    moment_ps = longint'(moment * 1000.0 + 0.5);
    on_edge = (moment_ps - period_ps / 2) % period_ps == 0;
    return (moment_ps - period_ps / 2) / period_ps + 1;
  endfunction

  // Periodic copies are taken every 256 cycles at a fixed phase from the release of rst_bb_n. A STATUS_CLEAR whose
  // data word is accepted at phase 253 of that count clears its fields at the edge of a periodic copy, and one accepted
  // at phase 117 clears them 120 cycles after a copy, when none is under way. The driver puts a packet on the port at
  // the next rising edge of clk_fb, so the data word of a clear queued at a falling edge is accepted 5 ns later.
  // Edges of clk_fb that meet an edge of clk_bb are skipped, because their cycle count is a race.
  task automatic send_clear_at_phase(int phase, logic [31:0] data, output int ticket, output longint accepted);
    bit on_edge;

    accepted = -1;
    while ((accepted - bb_release_cycle) % 256 != phase || on_edge) begin
      @(negedge clk_fb);
      accepted = cycle_at($realtime + 5.0, on_edge);
    end
    ticket = u_feedback.send_config(8'h03, data);
  endtask

  // Capture-DR comes at the third rising edge of tck after a scan starts, which is 60 ns after a start at a rising
  // edge. STATUS is captured at the first rising edge of tck at least capture_after cycles after the data word, or at
  // the earliest after the clear is sent.
  task automatic clear_and_capture(int phase, int capture_after, string what, output bit clean);
    status_t value;
    longint accepted;
    longint capture_cycle;
    bit on_edge;
    int ticket;
    string outcome;

    send_clear_at_phase(phase, 32'hA5A5_5A5A, ticket, accepted);
    while (cycle_at($realtime + 60.0, on_edge) < accepted + capture_after)
      @(posedge tck);
    fork
      begin
        @(u_tap.capture_time);
        capture_cycle = u_traffic.cycle;
      end
    join_none
    scan_status(value);

    if (u_feedback.ticket_cycle[ticket] != accepted)
      bench_error($sformatf("%s: the clear's data word was accepted in cycle %0d, not %0d", what,
                            u_feedback.ticket_cycle[ticket], accepted));
    clean = status_clean(value);
    outcome = clean ? "cleared" : "not cleared";
    note($sformatf("%s: STATUS captured %0d cycles after the clear's data word, %s", what, capture_cycle - accepted,
                   outcome));
    if (!clean && !status_dirty(value))
      bench_error($sformatf("%s: STATUS copy mixes the clear: fb errors %0d, overrun %b, drops %0d %0d %0d %0d", what,
                            value.fb_errors, value.overrun, value.drops[0], value.drops[1], value.drops[2],
                            value.drops[3]));
  endtask

  task automatic run_clear_copies();
    status_t value;
    logic [3:0] captured;
    logic [31:0] packet [$];
    int ticket;
    bit clean;

    // Start from cleared fields, with STATUS in the instruction register
    ticket = u_feedback.send_config(8'h03, 32'h0);
    u_feedback.wait_ticket(ticket);
    cycles(400);
    u_tap.shift_ir(IR_STATUS, captured);

    // Clears after 700 quiet cycles, away from the periodic copies, captured from 60 to 200 cycles after the data
    // word
    for (int i = 0; i < 5; i++) begin
      dirty_status();
      cycles(700);
      clear_and_capture(117, 60 + 28 * i, $sformatf("quiet clear %0d", i), clean);
    end

    // Clears at a periodic copy's edge and one cycle either side, captured while the tck side holds that copy, and
    // again once the copy taken for each clear must have reached tck
    for (int i = 0; i < 6; i++) begin
      dirty_status();
      cycles(400);
      clear_and_capture(252 + i % 3, (i < 3) ? 100 : 245, $sformatf("clear at phase %0d", 252 + i % 3), clean);
      if (i >= 3 && !clean)
        bench_error($sformatf("clear at phase %0d: STATUS not cleared", 252 + i % 3));
    end

    // A one-word bad packet right behind the clear packet is counted after the clear
    dirty_status();
    cycles(700);
    ticket = u_feedback.send_config(8'h03, 32'hFFFF_FFFF);
    packet = '{32'h4000_0000};
    ticket = u_feedback.send(packet);
    u_feedback.wait_ticket(ticket);
    read_status(value);
    if (value.fb_errors != 1 || value.overrun != 4'b0000 || value.drops[0] != 0 || value.drops[1] != 0 ||
        value.drops[2] != 0 || value.drops[3] != 0)
      bench_error($sformatf("bad packet after the clear: fb errors %0d, overrun %b, drops %0d %0d %0d %0d",
                            value.fb_errors, value.overrun, value.drops[0], value.drops[1], value.drops[2],
                            value.drops[3]));
  endtask

  task automatic run_skew();
    bring_up(0, 64, TRAFFIC_MIX, 64);

    // Late streams at block starts, then random gaps inside blocks
    traffic_skew = 5;
    cycles(3000);
    traffic_gap = 20;
    cycles(3000);
    traffic_skew = 0;
    cycles(2000);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);

    // One stream far behind the others in a long data block
    void'(u_traffic.add_block(KIND_DATA, 64, 0, {8'd0, 8'd0, 8'd0, 8'd40}));
    void'(u_traffic.add_block(KIND_TRAINING, 32, 0, {8'd9, 8'd0, 8'd0, 8'd0}));
    wait_idle(3000);
  endtask

  task automatic run_power();
    longint request_cycle;
    int requests;
    int open_block;
    int gen;
    int probe;
    bit isolated;

    bring_up(1, 64, TRAFFIC_MIX, 64);
    write_map(8'h4E);
    read_status(status);

    // A sleep request withdrawn before the block ends cancels the power-down
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    void'(u_traffic.add_block(KIND_DATA, 64));
    traffic_mode = TRAFFIC_MIX;
    wait (u_traffic.stream_beat[0] == 10);
    requests = u_power.requests;
    pwr_sleep_set(1);
    cycles(12);
    pwr_sleep_set(0);
    cycles(600);
    if (u_power.requests != requests)
      bench_error("a sleep request withdrawn inside a block still raised pwr_off_req");

    // Sleep in the middle of a long data block, which finishes on the functional path. The rail reports good
    // for a while after the acknowledge, and the sleep request is withdrawn while it does.
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    open_block = u_traffic.add_block(KIND_DATA, 64);
    traffic_mode = TRAFFIC_MIX;
    wait (u_traffic.stream_beat[0] == 20);
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_BYPASS;
    u_power.stale_good = 1;
    u_power.rail_allowed = 0;
    pwr_sleep_set(1);
    wait (pwr_off_req === 1'b1);
    request_cycle = u_traffic.cycle;
    path_required = PATH_BYPASS;
    note("pwr_off_req");
    wait (pwr_off_ack === 1'b1);
    traffic_mode = TRAFFIC_TRAINING;
    pwr_sleep_set(0);
    if (u_traffic.block_path[open_block] != PATH_FUNC)
      bench_error("the block open at the sleep request did not finish on the functional path");
    if (request_cycle < last_func_end_cycle + status.latency + 3)
      bench_error($sformatf("pwr_off_req at cycle %0d, less than LATENCY + 3 after the last functional beat (%0d)",
                            request_cycle, last_func_end_cycle));

    // While the rail is off the host loads new CSI and configuration, and power-up sees only training blocks
    wait (pwr_good === 1'b0);
    load_csi(0, 0, 64);
    write_config(0);

    // A sleep request while the sequencer waits for power-good sends it back to the off request
    wait (pwr_off_ack === 1'b0);
    cycles(20);
    requests = u_power.requests;
    pwr_sleep_set(1);
    for (int i = 0; i < 100 && pwr_off_ack !== 1'b1; i++)
      cycles(1);
    if (u_power.requests != requests + 1 || pwr_off_ack !== 1'b1)
      bench_error("a sleep request in WAIT_GOOD did not raise pwr_off_req again");
    read_status(status);
    if (status.seq_state != 5)
      bench_error($sformatf("sequencer state %0d with the rail off, expected 5 (OFF)", status.seq_state));

    // A sleep request while the sequencer waits for pwr_off_ack to fall sends it back to the off request
    requests = u_power.requests;
    pwr_sleep_set(0);
    wait (pwr_off_req === 1'b0);
    cycles(1);
    pwr_sleep_set(1);
    for (int i = 0; i < 20 && pwr_off_req !== 1'b1; i++)
      cycles(1);
    if (u_power.requests != requests + 1 || pwr_off_ack !== 1'b1)
      bench_error("a sleep request in WAIT_ACK_LOW did not raise pwr_off_req again before pwr_off_ack fell");
    wait (pwr_off_ack === 1'b0);
    wait (pwr_off_ack === 1'b1);
    cycles(20);

    // test_mode holds pwr_off_req at 0. The controller sees the request fall and answers it again.
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    #(0.2);
    test_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      #(0.1);
      if (pwr_off_req !== 1'b0)
        bench_error($sformatf("pwr_off_req is %b while test_mode is 1", pwr_off_req));
      @(posedge clk_bb);
    end
    #(0.2);
    test_mode = 1'b0;
    cycles(2);
    if (pwr_off_req !== 1'b1)
      bench_error("pwr_off_req did not return after test_mode fell in the off state");
    wait (pwr_off_ack === 1'b0);
    wait (pwr_off_ack === 1'b1);
    cycles(20);
    traffic_mode = TRAFFIC_TRAINING;
    traffic_beats = 1;
    pwr_sleep_set(0);
    gen = define_generation();
    gen_floor = gen;
    gen_top = gen;
    path_required = 0;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_FUNC;
    u_power.rail_allowed = 1;
    wait_path(PATH_FUNC, 60000, "power-up with training blocks only");
    note("functional again");
    read_status(status);
    check_reload_after_good("power-up");
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 64;
    wait_generation(gen, 3000, "power-up");
    u_power.stale_good = 0;

    // Sleep requests withdrawn after a growing number of cycles with no block open. Up to DRAIN the power-down is
    // cancelled and a one-beat data block is precoded. Withdrawn in ISOLATE, the request turns into a power-up
    // without pwr_off_req, so the block takes the pass-through line. The sweep must meet ISOLATE before it
    // reaches the request, which also shows that the sequencer does not wait with no block open.
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    path_target = 0;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    requests = u_power.requests;
    isolated = 0;
    for (int delay = 4; delay < 40 && !isolated; delay++) begin
      @(posedge clk_bb);
      pwr_sleep_set(1);
      cycles(delay);
      pwr_sleep_set(0);
      cycles(30);
      if (u_power.requests != requests) begin
        bench_error($sformatf("a sleep request withdrawn after %0d cycles raised pwr_off_req before one met ISOLATE",
                              delay));
        break;
      end
      probe = u_traffic.add_block(KIND_DATA, 1);
      wait_idle(200);
      isolated = u_traffic.block_path[probe] == PATH_BYPASS;
      if (isolated)
        note($sformatf("sleep withdrawn after %0d cycles met ISOLATE", delay));
    end
    if (!isolated)
      bench_error("no withdrawn sleep request met ISOLATE");
    read_status(status);
    if (status.seq_state != 9 || u_power.requests != requests)
      bench_error($sformatf("after a sleep withdrawn in ISOLATE: state %0d, %0d requests", status.seq_state,
                            u_power.requests - requests));
  endtask

  task automatic pwr_sleep_set(logic value);
    #(0.377);
    u_power.set_sleep(value);
  endtask

  // Power-up time from pwr_good to the first functional block, with one-beat blocks so that a block starts in
  // every cycle. Counted from the first clk_bb edge after pwr_good rises, the steps take at least 21 cycles
  // besides the set time: two synchronizer edges, 16 cycles of partition reset, one cycle from the launch to the
  // start of the set time, and one edge each for iso_n and bypass after the swap. The synchronizer, the launch,
  // the swap and the first group that sees bypass low may each take one edge more.
  task automatic check_reload_after_good(string what);
    longint steps;
    steps = path_change_cycle - u_power.rail_on_cycle - status.set_cycles;
    note($sformatf("%s: functional %0d cycles plus the set time after pwr_good", what, steps));
    if (steps < 21 || steps > 25)
      bench_error($sformatf("%s: functional %0d cycles plus the set time (%0d) after pwr_good, expected 21 to 25",
                            what, steps, status.set_cycles));
  endtask

  task automatic run_reset_bb();
    longint command_cycle;
    int ticket;
    int gen;
    int open_block;
    longint pulse_cycle;

    bring_up(0, 64, TRAFFIC_MIX, 64);

    // Reset in the middle of a set and of a data block
    load_csi(3, 0, 64);
    gen = define_generation();
    gen_top = gen;
    compute(command_cycle);
    cycles(3000);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    void'(u_traffic.add_block(KIND_DATA, 64));
    void'(u_traffic.add_block(KIND_DATA, 8));
    wait (u_traffic.stream_beat[0] == 30);

    // A map write waits at the feedback port through the reset and is the first packet after it
    fork
      pulse_bb_reset(25);
      begin
        #(1.0);
        ticket = u_feedback.send_config(8'h02, 32'h1B);
        map_next = 8'h1B;
      end
    join
    u_feedback.wait_ticket(ticket);

    traffic_mode = TRAFFIC_MIX;
    wait_path(PATH_FUNC, 60000, "reload after rst_bb_n");
    cycles(300);
    map_committed = 8'h1B;
    wait_generation(gen_floor, 3000, "reload after rst_bb_n");
    read_status(status);
    if (status.set_count != 1 || status.fb_errors != 0 || status.seq_state != 0)
      bench_error($sformatf("after rst_bb_n: set count %0d, fb errors %0d, state %0d", status.set_count,
                            status.fb_errors, status.seq_state));
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);

    // rst_bb_n while pwr_off_req waits for its answer, which lands in RELOAD. The rail is lost during the reload,
    // so the sequencer must power up again: a second reload, all of it with pwr_good at 1.
    reset_before_answer(3, 5);
    answer_at(reset_release_cycle + 150);
    wait (pwr_good === 1'b0);
    wait (pwr_good === 1'b1);
    map_landed();
    read_status(status);
    if (status.seq_state != 9 || status.set_count != 0)
      bench_error($sformatf("answer in RELOAD: state %0d, set count %0d after the rail came back, expected 9 and 0",
                            status.seq_state, status.set_count));
    wait_path(PATH_FUNC, 90000, "answer in RELOAD");
    read_status(status);
    check_power_up_inside_good("answer in RELOAD");
    check_power_up_count(2, "answer in RELOAD");
    if (path_change_cycle - reset_release_cycle > 2 * status.set_cycles + 60)
      bench_error($sformatf("answer in RELOAD: functional %0d cycles after the release, expected two power-ups",
                            path_change_cycle - reset_release_cycle));
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 64;
    wait_generation(gen_floor, 3000, "answer in RELOAD");

    // The answer lands in PART_RESET, 10 cycles after the release. Power-up starts again from the wait for
    // pwr_good without releasing the partition reset, so only one reload runs.
    reset_before_answer(1, 8);
    answer_at(reset_release_cycle + 10);
    map_landed();
    wait_path(PATH_FUNC, 60000, "answer in PART_RESET");
    read_status(status);
    check_reload_after_good("answer in PART_RESET");
    check_power_up_inside_good("answer in PART_RESET");
    check_power_up_count(1, "answer in PART_RESET");
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 64;
    wait_generation(gen_floor, 3000, "answer in PART_RESET");

    // The answer comes after power-up has reached ON. Isolation and the pass-through line follow the fall of
    // pwr_good at once, then a full power-up runs.
    reset_before_answer(6, 1);
    map_landed();
    wait_path(PATH_FUNC, 60000, "answer after ON, first power-up");
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 64;
    wait_generation(gen_floor, 3000, "answer after ON, first power-up");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    traffic_mode = TRAFFIC_TRAINING;
    traffic_beats = 1;
    cycles(50);
    gen = define_generation();
    gen_floor = gen;
    gen_top = gen;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_BYPASS;

    // pwr_good falls between edges, so bypass rises at the third edge after and the block accepted at the fourth
    // is the first to take the pass-through line
    answer_at(u_traffic.cycle);
    wait_path(PATH_BYPASS, 200, "answer after ON");
    note($sformatf("answer after ON: pass-through path from %0d cycles after pwr_good fell",
                   path_change_cycle - u_power.good_fall_cycle));
    if (path_change_cycle - u_power.good_fall_cycle != 3)
      bench_error($sformatf("answer after ON: pass-through path from %0d cycles after pwr_good fell, expected 3",
                            path_change_cycle - u_power.good_fall_cycle));

    // Full power-up after the rail comes back
    path_target = PATH_FUNC;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    wait_path(PATH_FUNC, 60000, "answer after ON");
    read_status(status);
    check_reload_after_good("answer after ON");
    check_power_up_inside_good("answer after ON");
    check_power_up_count(2, "answer after ON");
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 64;
    wait_generation(gen, 3000, "answer after ON");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);

    // Rail lost with no request in the middle of a data block. The rest of the block keeps the functional path
    // and carries the data of its last precoded beat. A test_mode pulse of four edges in WAIT_GOOD opens the
    // clamps, but the partitions are held in reset there and the forced release passes two registers before
    // their logic, so no vector can come out before the pulse ends and the data must not change.
    open_block = u_traffic.add_block(KIND_DATA, 192);
    u_traffic.cut_block(open_block);
    wait (u_traffic.stream_beat[0] == 24);
    @(posedge clk_bb);
    #(0.3);
    u_power.set_good(1'b0);
    cycles(40);
    #(0.2);
    test_mode = 1'b1;
    pulse_cycle = u_traffic.cycle;
    cycles(4);
    #(0.2);
    test_mode = 1'b0;
    wait_idle(3000);
    note($sformatf("rail lost in a data block: %0d beats kept the last precoded data, up to %0d cycles after the pulse",
                   u_traffic.cut_beats[open_block], u_traffic.block_last_accept[open_block] - pulse_cycle));
    if (!u_traffic.cut_reached[open_block])
      bench_error("rail lost in a data block: no beat carried the last precoded data");
    if (u_traffic.block_last_accept[open_block] < pulse_cycle + 2 * LATENCY)
      bench_error("rail lost in a data block: the block ended before the test_mode pulse had passed the partitions");
    u_power.set_good(1'b1);
  endtask

  // Power-down from ON with traffic. The controller sees pwr_off_req and holds its answer. pwr_sleep falls
  // sleep_cycles after the request, and rst_bb_n is then asserted for reset_cycles. One-beat training blocks
  // follow, under a map other than the identity, so that the path changes show when they happen.
  task automatic reset_before_answer(int sleep_cycles, int reset_cycles);
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 64;
    cycles(500);
    u_power.answer_held = 1;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_BYPASS;
    path_required = 0;
    pwr_sleep_set(1);
    wait (pwr_off_req === 1'b1);
    cycles(sleep_cycles);
    pwr_sleep_set(0);
    traffic_mode = TRAFFIC_TRAINING;
    traffic_beats = 1;
    pulse_bb_reset(reset_cycles);
    release_requests = u_power.requests;
    map_next = 8'h4E;
    map_ticket = u_feedback.send_config(8'h02, 32'h4E);
  endtask

  task automatic map_landed();
    u_feedback.wait_ticket(map_ticket);
    cycles(200);
    map_committed = map_next;
  endtask

  // The answer starts between clock edges, so that the cycle of the fall of pwr_good is exact
  task automatic answer_at(longint cycle);
    while (u_traffic.cycle < cycle)
      @(posedge clk_bb);
    #(0.3);
    u_power.answer_held = 0;
  endtask

  // The functional path returns only after a partition reset and a whole reload that follow the last rise of
  // pwr_good, with pwr_good at 1 since then
  task automatic check_power_up_inside_good(string what);
    longint steps;
    steps = path_change_cycle - u_power.rail_on_cycle - status.set_cycles;
    if (u_power.good_fall_cycle >= u_power.rail_on_cycle || u_power.rail_on_cycle <= reset_release_cycle)
      bench_error($sformatf("%s: pwr_good fell at cycle %0d and rose at cycle %0d, after the release at %0d", what,
                            u_power.good_fall_cycle, u_power.rail_on_cycle, reset_release_cycle));
    note($sformatf("%s: functional %0d cycles plus the set time after the last rise of pwr_good", what, steps));
    if (steps < 21)
      bench_error($sformatf("%s: functional only %0d cycles plus the set time (%0d) after pwr_good rose, under 21",
                            what, steps, status.set_cycles));
  endtask

  // Sets since the reset: the reloads of every power-up, an interrupted one included
  task automatic check_power_up_count(int sets, string what);
    note($sformatf("%s: functional %0d cycles after the release, set count %0d", what,
                   path_change_cycle - reset_release_cycle, status.set_count));
    if (status.set_count != sets || status.fb_errors != 0 || status.seq_state != 0 ||
        u_power.requests != release_requests)
      bench_error($sformatf("%s: set count %0d, fb errors %0d, state %0d, %0d requests, expected %0d, 0, 0, 0", what,
                            status.set_count, status.fb_errors, status.seq_state, u_power.requests - release_requests,
                            sets));
  endtask

  task automatic run_reset_fb();
    int ticket;
    longint compute_cycle;

    start_bypass(TRAFFIC_MIX, 64);
    cycles(2000);

    // rst_fb_n in the middle of record 7. A good and a bad configuration write wait at the port through the
    // reset, and only the bad one may be counted: a partial record left in the parser would take the good one
    // with it.
    ticket = u_feedback.send_csi(7, csi_record(3, 7));
    wait (u_feedback.words.size() == 9);
    @(posedge clk_fb);
    #(0.4);
    rst_fb_n = 1'b0;
    ticket = u_feedback.send_config(8'h02, 32'h39);
    ticket = u_feedback.send_config(8'h07, 32'h0);
    repeat (5) @(posedge clk_fb);
    #(0.7);
    rst_fb_n = 1'b1;
    u_feedback.wait_ticket(ticket);
    if (!u_feedback.ticket_dropped.exists(ticket - 2))
      bench_error("record 7 was not cut by rst_fb_n");
    read_status(status);
    if (status.fb_errors != 1)
      bench_error($sformatf("fb errors %0d after rst_fb_n and one bad write, expected 1", status.fb_errors));

    // rst_bb_n in the middle of record 11. The sender finishes the record and the front end discards the tail.
    // The next packet writes an unused register, so the fb error count must come to exactly 1.
    ticket = u_feedback.send_csi(11, csi_record(3, 11));
    wait (u_feedback.words.size() == 11);
    fork
      pulse_bb_reset(20);
      begin
        #(1.0);
        ticket = u_feedback.send_config(8'h07, 32'h0);
      end
    join
    path_allowed = PATH_BYPASS;
    path_required = PATH_BYPASS;
    u_feedback.wait_ticket(ticket);
    read_status(status);
    if (status.fb_errors != 1)
      bench_error($sformatf("fb errors %0d after the tail of record 11 and one bad write, expected 1",
                            status.fb_errors));

    // Resets at a disputed word, with the sender reading fb_ready 600 ps before each edge. A data word taken for a
    // header would count as a packet of type 0x0, or with 0x3 in its top bits start a compute command, which
    // shows in the set count about 34,000 cycles later. rst_fb_n clears neither that count nor CHAIN_MUTE.
    u_feedback.ready_lead_ns = 0.6;
    reset_at_word(0, 0, 32'h0000_001B, "rst_bb_n at a data word");
    check_fb_errors("rst_bb_n at a data word");
    reset_at_word(0, 1, 32'h0000_001B, "rst_bb_n at a header");
    check_fb_errors("rst_bb_n at a header");
    reset_at_word(0, 1, 32'h3000_001B, "rst_bb_n at a header before a compute-like word");
    compute_cycle = u_traffic.cycle;
    write_mute(32'h0);
    reset_at_word(1, 0, 32'h0000_001B, "rst_fb_n at a data word");
    write_mute(32'h0);
    reset_at_word(1, 1, 32'h0000_001B, "rst_fb_n at a header");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    while (u_traffic.cycle < compute_cycle + 34500)
      cycles(100);
    read_status(status);
    if (status.fb_errors != 0 || status.set_count != 0)
      bench_error($sformatf("after the resets at a disputed word: fb errors %0d, set count %0d, expected 0 and 0",
                            status.fb_errors, status.set_count));
    u_feedback.ready_lead_ns = 0.0;
  endtask

  // rst_fb_n (fb_side) or rst_bb_n falls 300 ps before the edge that takes the header (at_header) or the data word
  // of a SPATIAL_MAP write. A CHAIN_MUTE write of 0xF after the reset must mute the next training block.
  task automatic reset_at_word(bit fb_side, bit at_header, logic [31:0] data, string what);
    int ticket;
    int block;
    int length;

    u_feedback.wait_ticket(u_feedback.next_ticket - 1);
    if (at_header)
      ticket = u_feedback.send_config(8'h02, 32'hE4);
    ticket = u_feedback.send_config(8'h02, data);
    wait (u_feedback.words.size() == (at_header ? 2 : 1));
    #(1.7);
    if (fb_side) begin
      length = $urandom_range(1, 6);
      rst_fb_n = 1'b0;
      repeat (length) @(posedge clk_fb);
      #(0.7);
      rst_fb_n = 1'b1;
    end else begin
      length = $urandom_range(2, 12);
      rst_bb_n = 1'b0;
      expect_after_bb_reset();
      cycles(length);
      #(0.13);
      rst_bb_n = 1'b1;
      path_allowed = PATH_BYPASS;
      path_required = PATH_BYPASS;
    end
    note($sformatf("%s, %0d cycles", what, length));

    write_mute(32'h0000_000F);
    block = u_traffic.add_block(KIND_TRAINING, 12);
    wait_presented(block, 3000, what);
    cycles(30);
    expect_mute(block, 4'hF, what);
  endtask

  task automatic check_fb_errors(string what);
    read_status(status);
    if (status.fb_errors != 0)
      bench_error($sformatf("%s: fb errors %0d, expected 0", what, status.fb_errors));
  endtask

  task automatic run_tap();
    logic [255:0] bits;
    logic [3:0] captured;
    logic [15:0] pattern;
    longint start;
    int zero_gen;
    int gen;
    int sets;
    int open_block;
    realtime run_time;

    wait (trst_n);

    // IDCODE is the instruction after Test-Logic-Reset
    u_tap.reset_fsm();
    u_tap.shift_dr(32, '0, bits);
    if (bits[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE %h, expected %h", bits[31:0], IDCODE));

    // IDCODE selected by its code, read in two parts with a pause between them
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr_paused(32, 13, bits);
    if (bits[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE %h in a paused scan, expected %h", bits[31:0], IDCODE));

    // BYPASS, and an unused code that acts as BYPASS
    pattern = 16'hB4C5;
    for (int i = 0; i < 2; i++) begin
      u_tap.shift_ir((i == 0) ? IR_BYPASS : 4'h5, captured);
      u_tap.shift_dr(17, 256'(pattern), bits);
      if (bits[0] !== 1'b0 || bits[16:1] !== pattern)
        bench_error($sformatf("bypass register returned %h for %h", bits[16:0], pattern));
    end

    // Instructions loaded through Pause-IR, and a DR scan that pauses before its first shift
    u_tap.shift_ir_paused(IR_BYPASS, 1, captured);
    u_tap.shift_dr(17, 256'(pattern), bits);
    if (bits[0] !== 1'b0 || bits[16:1] !== pattern)
      bench_error($sformatf("bypass register returned %h after a paused IR scan", bits[16:0]));
    u_tap.shift_ir_paused(IR_IDCODE, 0, captured);
    u_tap.shift_dr_late(32, bits);
    if (bits[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE %h in a scan paused before its first shift, expected %h", bits[31:0], IDCODE));

    // A map other than the identity shows which path the training blocks take
    bring_up(0, 16, TRAFFIC_MIX, 16);
    write_map(8'h4E);
    read_status(status);
    if (status.lanes < 5 || status.lanes > 12 || status.latency < 13 || status.latency > 15 ||
        status.latency != latency_max || status.seq_state != 0)
      bench_error($sformatf("STATUS: LANES %0d LATENCY %0d state %0d", status.lanes, status.latency, status.seq_state));
    sets = status.set_count;

    // MBIST of every SRAM, with the streams and the feedback port quiet
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    note("MBIST run");
    path_allowed = PATH_BYPASS;
    path_target = PATH_BYPASS;
    u_feedback.port_held = 1;
    u_tap.shift_ir(IR_MBIST, captured);
    u_tap.shift_dr(MBIST_BITS, 256'(1), bits);
    start = u_traffic.cycle;

    // The march takes about 2,570 cycles after the run bit's synchronizer and the drain of LATENCY + 2 cycles, and
    // done returns through a tck synchronizer. Reads captured 2,330 and 2,830 cycles after the run bit was written
    // must show no group done and every group done, so a march of the wrong length fails.
    run_time = $realtime;
    wait_until(run_time + 2330.0 * period_ns() - 70.0);
    u_tap.shift_dr(MBIST_BITS, 256'(1), bits);
    if (bits[5:1] !== 5'b00000 || u_tap.capture_time > run_time + 2330.0 * period_ns())
      bench_error($sformatf("MBIST done %b %0.0f cycles after the run bit, expected none yet", bits[5:1],
                            (u_tap.capture_time - run_time) / period_ns()));
    wait_until(run_time + 2830.0 * period_ns() - 50.0);
    u_tap.shift_dr(MBIST_BITS, 256'(1), bits);
    if (bits[5:1] !== 5'b11111 || u_tap.capture_time < run_time + 2830.0 * period_ns())
      bench_error($sformatf("MBIST done %b %0.0f cycles after the run bit, expected all", bits[5:1],
                            (u_tap.capture_time - run_time) / period_ns()));
    do begin
      u_tap.shift_dr(MBIST_BITS, 256'(1), bits);
    end while (bits[5:1] !== 5'b11111 && u_traffic.cycle - start < 40000);
    if (bits[0] !== 1'b1 || bits[5:1] !== 5'b11111 || bits[10:6] !== planted_faults())
      bench_error($sformatf("MBIST run %b done %b fail %b, expected fail %b", bits[0], bits[5:1], bits[10:6],
                            planted_faults()));

    // A planted fault also corrupts the functional reads of its word, so a run with one ends at the verdict. The
    // run without a fault checks the rest.
    if (planted_faults() != '0) begin
      note($sformatf("MBIST done %b fail %b with planted faults; the run ends here", bits[5:1], bits[10:6]));
      return;
    end

    // Every SRAM now holds zeros. The functional path returns as soon as the run bit falls, and data blocks are
    // precoded to zero until a new set is swapped in.
    u_tap.shift_dr(MBIST_BITS, '0, bits);
    for (int g = 0; g < GROUPS; g++)
      csi_known[g] = 0;
    note($sformatf("MBIST done %b fail %b, run cleared", bits[5:1], bits[10:6]));
    zero_gen = define_zero_generation();
    gen_floor = zero_gen;
    gen_top = zero_gen;
    path_allowed = PATH_FUNC;
    path_target = PATH_FUNC;
    path_required = PATH_FUNC;
    cycles(8);
    u_feedback.port_held = 0;
    traffic_mode = TRAFFIC_MIX;
    cycles(3000);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    if (gen_blocks[zero_gen] == 0)
      bench_error("no data block came out as zeros after MBIST");

    // trst_n in the middle of a STATUS shift, with traffic running. The controller must ignore TMS on the two
    // tck edges that its reset synchronizer still holds, where 0 and 1 would take it to Select-DR-Scan, and the
    // IDCODE read must start at the third edge.
    u_tap.shift_ir(IR_STATUS, captured);
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    repeat (40)
      u_tap.step(1'b0);
    traffic_mode = TRAFFIC_MIX;
    pulse_trst();
    u_tap.move(1'b0);
    u_tap.move(1'b1);
    u_tap.read_after_reset(bits);
    if (bits[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE %h from the third tck edge after trst_n, expected %h", bits[31:0], IDCODE));
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);

    // trst_n with test_mode at 1, where the reset comes straight from the pin. TMS stays 0, so only the reset
    // can take the controller off STATUS, and it must be in Run-Test/Idle with IDCODE at the first edge after.
    u_tap.shift_ir(IR_STATUS, captured);
    test_mode = 1'b1;
    pulse_trst();
    repeat (3)
      u_tap.move(1'b0);
    test_mode = 1'b0;
    u_tap.shift_dr(32, '0, bits);
    if (bits[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE %h after trst_n in test mode, expected %h", bits[31:0], IDCODE));

    // A second MBIST, requested while a long data block is open and traffic goes on. The open block ends on the
    // functional path and the blocks after it take the pass-through line. trst_n then ends the test as a cleared
    // run bit would. TMS 1 and 0 on the held edges would leave the controller in Run-Test/Idle, so the 1 on the
    // third edge would start a scan and the read would fail.
    note("MBIST run with a block open, ended by trst_n");
    u_tap.shift_ir(IR_MBIST, captured);
    open_block = u_traffic.add_block(KIND_DATA, 600);
    traffic_mode = TRAFFIC_MIX;
    wait (u_traffic.stream_beat[0] == 20);
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_BYPASS;
    path_required = 0;
    u_feedback.port_held = 1;
    u_tap.shift_dr(MBIST_BITS, 256'(1), bits);
    if (u_traffic.stream_block[0] != open_block)
      bench_error("the long data block ended before the MBIST run bit was set");
    wait_path(PATH_BYPASS, 3000, "MBIST with traffic");
    if (u_traffic.block_path[open_block] != PATH_FUNC)
      bench_error("the block open at the MBIST request did not finish on the functional path");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    u_tap.shift_dr(MBIST_BITS, 256'(1), bits);
    if (bits[0] !== 1'b1 || bits[5:1] === 5'b11111)
      bench_error($sformatf("second MBIST: run %b done %b before trst_n", bits[0], bits[5:1]));
    traffic_mode = TRAFFIC_TRAINING;
    path_target = PATH_FUNC;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    pulse_trst();
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    u_tap.move(1'b1);
    u_tap.read_after_reset(bits);
    if (bits[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE %h from the fourth tck edge after trst_n, expected %h", bits[31:0], IDCODE));
    u_tap.read_register(IR_MBIST, MBIST_BITS, bits);
    if (bits[MBIST_BITS - 1:0] !== '0)
      bench_error($sformatf("MBIST register %b after trst_n, expected all 0", bits[MBIST_BITS - 1:0]));
    u_feedback.port_held = 0;
    wait_path(PATH_FUNC, 3000, "MBIST ended by trst_n");

    // The banks hold what the aborted march left, so only training blocks run until the host's new set is done
    path_allowed = PATH_FUNC;
    path_required = PATH_FUNC;
    load_csi(0, 0, 16);
    gen = define_generation();
    gen_top = gen;
    compute(start);
    wait_set_count(sets + 1, 60000, "set after MBIST");
    gen_floor = gen;
    traffic_mode = TRAFFIC_MIX;
    wait_generation(gen, 3000, "set after MBIST");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
  endtask

  // Memory groups of the SRAMs given a fault by their models: +sram_fault=u_partN +sram_fault_ram=NAME in a
  // partition (groups 0 to 3), +csi_fault=u_csi_lo or u_csi_hi in the CSI store (group 4)
  function automatic logic [4:0] planted_faults();
    string path;
    logic [4:0] groups;
    groups = '0;
    if ($value$plusargs("sram_fault=%s", path)) begin
      for (int g = 0; g < 4; g++)
        if (path.substr(0, 6) == $sformatf("u_part%0d", g))
          groups[g] = 1'b1;
      if (groups == '0)
        bench_error($sformatf("+sram_fault=%s names no partition SRAM", path));
    end
    if ($value$plusargs("csi_fault=%s", path)) begin
      if (path == "u_csi_lo" || path == "u_csi_hi")
        groups[4] = 1'b1;
      else
        bench_error($sformatf("+csi_fault=%s names no CSI SRAM", path));
    end
    return groups;
  endfunction

  // trst_n low over two rising edges of tck. It is called just after a rising edge, so trst_n rises 3 ns after one.
  task automatic pulse_trst();
    #(4.0);
    trst_n = 1'b0;
    repeat (2) begin
      @(posedge tck);
      if (tdo !== 1'b0)
        bench_error($sformatf("tdo is %b during trst_n", tdo));
    end
    #(3.0);
    trst_n = 1'b1;
  endtask

  task automatic run_swap();
    longint command_cycle;
    int unused_gen;
    int recomputed;
    int sets;

    bring_up(0, 64, TRAFFIC_MIX, 64);
    read_status(status);
    sets = status.set_count;

    // A set that finishes under training blocks only is not swapped
    traffic_mode = TRAFFIC_TRAINING;
    load_csi(1, 0, 64);
    write_config(1);
    unused_gen = define_generation();
    gen_excluded[unused_gen] = 1;
    compute(command_cycle);
    wait_set_count(sets + 1, 60000, "swap, first set");
    note("first set complete");

    // A new command overwrites it, and data blocks keep the active bank until the new set is complete. The
    // words of the shadow bank are rewritten with other values. Group 10 gets two records, and the later counts.
    void'(u_feedback.send_csi(10, csi_record(2, 10)));
    load_csi(4, 0, 64);
    write_config(4);
    recomputed = define_generation();
    compute(command_cycle);
    cycles(300);
    traffic_mode = TRAFFIC_DATA;
    traffic_beats = 6;
    gen_top = recomputed;
    wait_set_count(sets + 2, 60000, "swap, recomputed set");
    note("recomputed set complete");
    gen_floor = recomputed;
    wait_generation(recomputed, 3000, "swap");
    if (first_gen_cycle[unused_gen] >= 0)
      bench_error("a set that a later command overwrote was swapped in");
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
  endtask

  // Runs of the per-chain mute
  task automatic wait_presented(int id, int limit, string what);
    int waited;
    waited = 0;
    while (!u_traffic.presented(id) && waited < limit) begin
      @(posedge clk_bb);
      waited++;
    end
    if (!u_traffic.presented(id))
      bench_error($sformatf("%s: block %0d reached no chain within %0d cycles", what, id, limit));
  endtask

  // A block that started at the egress with a single CHAIN_MUTE value, and that value
  task automatic expect_mute(int id, logic [3:0] mute, string what);
    if (u_traffic.mute_options(id) != 2'b01 || u_traffic.mute_taken(id) !== mute)
      bench_error($sformatf("%s: block %0d started with mute options %b and took %b, expected %b alone", what, id,
                            u_traffic.mute_options(id), u_traffic.mute_taken(id), mute));
  endtask

  task automatic check_drops(string what);
    read_status(status);
    for (int c = 0; c < 4; c++)
      if (status.drops[c] != ((chain_drops[c] > 65535) ? 65535 : chain_drops[c]) ||
          status.overrun[c] != (chain_drops[c] != 0))
        bench_error($sformatf("%s: chain %0d STATUS drop count %0d overrun %0b, bench counted %0d", what, c,
                              status.drops[c], status.overrun[c], chain_drops[c]));
  endtask

  task automatic run_mute_chains();
    logic [3:0] masks [6] = '{4'b0110, 4'b1001, 4'b1111, 4'b0011, 4'b1110, 4'b0000};
    int muted;

    bring_up(2, 256, TRAFFIC_MIX, 48);

    // Each chain muted alone and unmuted again, then other sets, while data, training and guard blocks run
    for (int m = 0; m < 4; m++) begin
      cycles(100 + $urandom % 200);
      write_mute(32'(1 << m));
      cycles(100 + $urandom % 200);
      write_mute(32'h0);
    end
    for (int i = 0; i < 6; i++) begin
      cycles(100 + $urandom % 200);
      write_mute(32'(masks[i]));
    end

    // Only bits [3:0] are taken
    write_mute(32'hFFFF_FFF5);
    cycles(300);

    // Drops on a muted chain and on one that is not are counted as before
    u_traffic.ready_mode[0] = 1;
    u_traffic.ready_mode[1] = 1;
    cycles(1500);
    u_traffic.ready_mode[0] = 0;
    u_traffic.ready_mode[1] = 0;
    write_mute(32'h0);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    if (chain_drops[0] == 0 || chain_drops[1] == 0)
      bench_error("the run dropped no beats on chains 0 and 1");
    check_drops("mute_chains");
    if (status.fb_errors != 0)
      bench_error($sformatf("fb errors %0d after CHAIN_MUTE writes alone", status.fb_errors));

    muted = u_traffic.muted_blocks[PATH_FUNC];
    note($sformatf("%0d blocks came out with chains muted", muted));
    if (muted < 40)
      bench_error($sformatf("only %0d blocks came out with chains muted", muted));
    u_traffic.check_block_rates();
  endtask

  // A write that lands while a block is open on the chains. The open block keeps the value it started with, and the
  // next block takes the new one, also where broken framing decides where that block starts.
  task automatic mute_in_open_block(int open_block, int next_block, logic [3:0] old_mute, logic [3:0] new_mute,
                                    string what);
    wait_presented(open_block, 3000, what);
    write_mute(32'(new_mute));
    if (u_traffic.presented(next_block))
      bench_error($sformatf("%s: the write had not landed before block %0d reached the chains", what, next_block));
    wait_idle(3000);
    expect_mute(open_block, old_mute, what);
    expect_mute(next_block, new_mute, what);
  endtask

  task automatic run_mute_open();
    int open_block;
    int next_block;

    bring_up(0, 256, TRAFFIC_MIX, 16);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);

    // A long data block, then a training block
    open_block = u_traffic.add_block(KIND_DATA, 256);
    next_block = u_traffic.add_block(KIND_TRAINING, 8);
    void'(u_traffic.add_block(KIND_DATA, 8));
    mute_in_open_block(open_block, next_block, 4'b0000, 4'b0011, "write inside a data block");

    // A long training block, then a data block; chains 0 and 1 unmute and 2 and 3 mute
    open_block = u_traffic.add_block(KIND_TRAINING, 256);
    next_block = u_traffic.add_block(KIND_DATA, 8);
    void'(u_traffic.add_block(KIND_GUARD, 3));
    mute_in_open_block(open_block, next_block, 4'b0011, 4'b1100, "write inside a training block");

    // The open block has no _last, so the next block starts with its _first
    open_block = u_traffic.add_block(KIND_DATA, 256);
    u_traffic.break_framing(open_block, 0, 1);
    next_block = u_traffic.add_block(KIND_DATA, 16);
    mute_in_open_block(open_block, next_block, 4'b1100, 4'b0101, "write in a block without _last");

    // The next block has no _first, so it starts because no block is open
    open_block = u_traffic.add_block(KIND_GUARD, 256);
    next_block = u_traffic.add_block(KIND_DATA, 16);
    u_traffic.break_framing(next_block, 1, 0);
    mute_in_open_block(open_block, next_block, 4'b0101, 4'b1010, "write before a block without _first");

    // The same after a gap of a few cycles, in which no beat is presented
    open_block = u_traffic.add_block(KIND_TRAINING, 256);
    next_block = u_traffic.add_block(KIND_DATA, 16, 0, {8'd4, 8'd4, 8'd4, 8'd4});
    u_traffic.break_framing(next_block, 1, 0);
    mute_in_open_block(open_block, next_block, 4'b1010, 4'b0111, "write before a gap and a block without _first");

    // One-beat blocks back to back while the value changes, each whole
    traffic_mode = TRAFFIC_MIX;
    traffic_beats = 1;
    cycles(200);
    write_mute(32'h6);
    cycles(200);
    write_mute(32'h0);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
  endtask

  task automatic run_mute_map();
    int ticket;

    bring_up(1, 64, TRAFFIC_MIX, 32);
    traffic_mode = TRAFFIC_TRAINING;

    // Chain 0 muted, whatever stream the map gives it
    write_mute(32'h1);
    write_map(8'h1B);
    cycles(400);
    write_map(8'h00);
    cycles(400);

    // Every chain takes stream 0 and only chains 1 and 2 are zero
    write_mute(32'h6);
    cycles(400);

    // Map and mute written back to back, so that a block between them may take either of each
    map_next = 8'h93;
    mute_next = 4'b1000;
    ticket = u_feedback.send_config(8'h02, 32'h93);
    ticket = u_feedback.send_config(8'h04, 32'h8);
    u_feedback.wait_ticket(ticket);
    cycles(200);
    map_committed = 8'h93;
    mute_committed = 4'b1000;
    cycles(400);

    // Data blocks among them
    traffic_mode = TRAFFIC_MIX;
    write_mute(32'h9);
    write_map(8'h4E);
    cycles(600);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    if (u_traffic.muted_blocks[PATH_FUNC] < 20)
      bench_error($sformatf("only %0d blocks came out with chains muted", u_traffic.muted_blocks[PATH_FUNC]));
    u_traffic.check_block_rates();
  endtask

  task automatic run_mute_bypass();
    int gen;
    int earlier;

    bring_up(0, 64, TRAFFIC_MIX, 32);
    write_mute(32'h5);
    cycles(300);

    // Power-down in mid-traffic. The blocks that take the pass-through line keep the mute.
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_BYPASS;
    u_power.rail_allowed = 0;
    pwr_sleep_set(1);
    wait (pwr_off_req === 1'b1);
    path_required = PATH_BYPASS;
    wait (pwr_off_ack === 1'b1);
    cycles(1000);
    if (u_traffic.muted_blocks[PATH_BYPASS] == 0)
      bench_error("no block on the pass-through line came out muted after the power-down");

    // A write while the partitions are off
    write_mute(32'h3);
    earlier = u_traffic.muted_blocks[PATH_BYPASS];
    cycles(1000);
    if (u_traffic.muted_blocks[PATH_BYPASS] == earlier)
      bench_error("no block on the pass-through line came out muted after the write with the rail off");

    // Power-up keeps the value
    gen = define_generation();
    gen_floor = gen;
    gen_top = gen;
    path_required = 0;
    path_allowed = PATH_BYPASS | PATH_FUNC;
    path_target = PATH_FUNC;
    u_power.rail_allowed = 1;
    pwr_sleep_set(0);
    earlier = u_traffic.muted_blocks[PATH_FUNC];
    wait_path(PATH_FUNC, 60000, "power-up with chains muted");
    wait_generation(gen, 3000, "power-up with chains muted");
    cycles(1000);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    if (u_traffic.muted_blocks[PATH_FUNC] == earlier)
      bench_error("no functional block came out muted after the power-up");
    read_status(status);
    if (status.seq_state != 0)
      bench_error($sformatf("sequencer state %0d after the power-up, expected 0 (ON)", status.seq_state));
  endtask

  // rst_fb_n alone, after five clk_fb edges
  task automatic pulse_fb_reset();
    @(posedge clk_fb);
    #(0.4);
    rst_fb_n = 1'b0;
    repeat (5) @(posedge clk_fb);
    #(0.7);
    rst_fb_n = 1'b1;
  endtask

  task automatic run_mute_reset();
    int earlier;

    bring_up(0, 64, TRAFFIC_MIX, 64);
    write_mute(32'hB);
    cycles(300);

    // rst_bb_n in mid-traffic returns CHAIN_MUTE to 0, on the pass-through line and after the reload
    pulse_bb_reset(25);
    earlier = u_traffic.muted_blocks[PATH_BYPASS] + u_traffic.muted_blocks[PATH_FUNC];
    wait_path(PATH_FUNC, 60000, "reload after rst_bb_n");
    wait_generation(gen_floor, 3000, "reload after rst_bb_n");
    cycles(500);
    if (u_traffic.muted_blocks[PATH_BYPASS] + u_traffic.muted_blocks[PATH_FUNC] != earlier)
      bench_error("a block came out muted after rst_bb_n");

    // rst_fb_n alone leaves it as written
    write_mute(32'h6);
    cycles(300);
    pulse_fb_reset();
    earlier = u_traffic.muted_blocks[PATH_FUNC];
    cycles(1000);
    if (u_traffic.muted_blocks[PATH_FUNC] == earlier)
      bench_error("no block came out muted after rst_fb_n");
    write_mute(32'h0);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    read_status(status);
    if (status.set_count != 1 || status.fb_errors != 0 || status.seq_state != 0)
      bench_error($sformatf("after the resets: set count %0d, fb errors %0d, state %0d", status.set_count,
                            status.fb_errors, status.seq_state));
  endtask

  // A stream beat and a CHAIN_MUTE write presented in the first cycle after rst_bb_n ends, and a write in the first
  // clk_fb cycle after rst_fb_n ends. Each is held until ready rises and then taken like any other.
  task automatic run_mute_first_cycle();
    longint release_cycle;
    int first_block;
    int ticket;

    bring_up(0, 64, TRAFFIC_MIX, 16);
    write_mute(32'h9);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);

    @(posedge clk_bb);
    #(0.21);
    rst_bb_n = 1'b0;
    expect_after_bb_reset();
    cycles(20);
    #(0.13);
    rst_bb_n = 1'b1;
    release_cycle = u_traffic.cycle;
    first_block = u_traffic.add_block(KIND_TRAINING, 12);
    mute_next = 4'b0110;
    ticket = u_feedback.send_config(8'h04, 32'h6);
    @(posedge clk_bb);
    #(0.1);
    if (stream_valid !== 4'b1111)
      bench_error("the first beat after rst_bb_n was not presented in the first cycle");
    while (u_traffic.last_accept_cycle <= release_cycle && u_traffic.cycle < release_cycle + 8)
      @(posedge clk_bb);
    if (u_traffic.last_accept_cycle <= release_cycle || u_traffic.last_accept_cycle > release_cycle + 4)
      bench_error($sformatf("the first beat after rst_bb_n was accepted at cycle %0d, released at %0d",
                            u_traffic.last_accept_cycle, release_cycle));
    u_feedback.wait_ticket(ticket);
    cycles(200);
    mute_committed = 4'b0110;
    wait_idle(3000);
    if (!u_traffic.presented(first_block) || u_traffic.mute_taken(first_block) === 4'b1001)
      bench_error($sformatf("the first block after rst_bb_n took mute %b", u_traffic.mute_taken(first_block)));

    // Traffic through the reload, with the written value
    traffic_mode = TRAFFIC_MIX;
    wait_path(PATH_FUNC, 60000, "reload after rst_bb_n");
    wait_generation(gen_floor, 3000, "reload after rst_bb_n");
    cycles(300);

    // rst_fb_n with a write queued at its release
    @(posedge clk_fb);
    #(0.4);
    rst_fb_n = 1'b0;
    repeat (5) @(posedge clk_fb);
    #(0.7);
    rst_fb_n = 1'b1;
    mute_next = 4'b1100;
    ticket = u_feedback.send_config(8'h04, 32'hC);
    @(posedge clk_fb);
    #(0.1);
    if (fb_valid !== 1'b1)
      bench_error("the write after rst_fb_n was not presented in the first clk_fb cycle");
    u_feedback.wait_ticket(ticket);
    cycles(200);
    mute_committed = 4'b1100;
    cycles(500);
    traffic_mode = TRAFFIC_OFF;
    wait_idle(3000);
    read_status(status);
    if (status.fb_errors != 0 || status.seq_state != 0)
      bench_error($sformatf("after the resets: fb errors %0d, state %0d", status.fb_errors, status.seq_state));
  endtask

  // Watchdog
  // chain_ready takes about 405,000 cycles, most of them in eight sets of 34,000
  initial begin
    #(0.1);
    wait (started);
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = (test == "chain_ready") ? 500000 : 400000;
    wait (u_traffic.cycle == watchdog_cycles);
    bench_error($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    string text;
    text = "";
    for (int g = 0; g < generations; g++)
      text = {text, $sformatf(" %0d", gen_blocks[g])};
    $display("blocks: %0d on the pass-through path, %0d functional, %0d either; data blocks by generation:%s",
             path_blocks[PATH_BYPASS], path_blocks[PATH_FUNC], path_blocks[0], text);
    $display("checked %0d chain beats, latency %0d to %0d cycles, %0d errors", checked_beats, latency_min,
             latency_max, error_count);
    if (checked_beats > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max && checked_beats > 0)
      bench_error($sformatf("latency spread: %0d to %0d cycles", latency_min, latency_max));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "run %s failed", test);
    end
  endtask

  // Run selection
  initial begin
    clear_scoreboard();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    for (int set = 0; set < 5; set++)
      load_set(set);
    $readmemh("tests/cases/data_set0_in.hex", data_in_file);
    $readmemh("tests/cases/data_set0_out.hex", data_out_file);
    check_vectors();

    for (int g = 0; g < GROUPS; g++)
      csi_known[g] = 0;
    generations = 0;
    started = 0;
    cfg_alpha = 24'h000100;
    cfg_shift = 1;
    traffic_mode = TRAFFIC_OFF;
    traffic_beats = 16;
    traffic_skew = 0;
    traffic_gap = 0;

    $display("run %s, seed %0d, clk_bb period %0.3f ns", test, seed, period_ns());
    if (!(test inside {"workload", "blocks", "csi_race", "chain_ready", "skew", "power", "reset_bb", "reset_fb", "tap",
                       "swap", "mute_chains", "mute_open", "mute_map", "mute_bypass", "mute_reset",
                       "mute_first_cycle"})) begin
      bench_error($sformatf("unknown run %s", test));
      finish_run();
    end

    // Runs that hold trst_n low with tck stopped from power-up, as a mission-mode board does
    tap_parked = test inside {"workload", "blocks", "skew"};
    started = 1;
  end

  // Each run in its own process. The short delay lets the selection above clear started first.
  initial begin
    #(0.1);
    wait (started);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "blocks") begin
      run_blocks();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "csi_race") begin
      run_csi_race();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "chain_ready") begin
      run_chain_ready();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "skew") begin
      run_skew();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "power") begin
      run_power();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "reset_bb") begin
      run_reset_bb();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "reset_fb") begin
      run_reset_fb();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "tap") begin
      run_tap();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "swap") begin
      run_swap();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "mute_chains") begin
      run_mute_chains();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "mute_open") begin
      run_mute_open();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "mute_map") begin
      run_mute_map();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "mute_bypass") begin
      run_mute_bypass();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "mute_reset") begin
      run_mute_reset();
      finish_run();
    end
  end

  initial begin
    #(0.1);
    wait (started);
    if (test == "mute_first_cycle") begin
      run_mute_first_cycle();
      finish_run();
    end
  end

endmodule
