diff -ruN a/tb/halimede_tb.sv b/tb/halimede_tb.sv
--- a/tb/halimede_tb.sv
+++ b/tb/halimede_tb.sv
@@ -360,6 +360,17 @@
     map_committed = map;
   endtask
 
+  // CHAIN_MUTE takes its low four bits and applies from the next block at the egress. 200 cycles after the write
+  // is accepted it must have landed.
+  task automatic write_mute(logic [31:0] value);
+    int ticket;
+    mute_next = value[3:0];
+    ticket = u_feedback.send_config(8'h04, value);
+    u_feedback.wait_ticket(ticket);
+    cycles(200);
+    mute_committed = value[3:0];
+  endtask
+
   task automatic compute(output longint sent_cycle);
     int ticket;
     ticket = u_feedback.send_compute();
@@ -537,6 +548,8 @@
     cfg_shift = 1;
     map_committed = MAP_IDENTITY;
     map_next = MAP_IDENTITY;
+    mute_committed = '0;
+    mute_next = '0;
     last_path = 0;
     last_data_gen = -1;
     gen = define_generation();
@@ -756,6 +769,7 @@
     packet = '{32'h1000_0004, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8, 32'h9, 32'ha, 32'hb, 32'hc,
                32'hd, 32'he, 32'hf, 32'h10, 32'h11};
     ticket = u_feedback.send(packet);
+    ticket = u_feedback.send_config(8'h05, 32'h0);
     ticket = u_feedback.send_config(8'h04, 32'h0);
     ticket = u_feedback.send_csi(3, csi_record(0, 3));
     u_feedback.wait_ticket(ticket);
@@ -796,7 +810,8 @@
     if (chain_drops[1] == 0 || chain_drops[2] == 0)
       bench_error("the run dropped no beats");
 
-    // Malformed packets are dropped whole and counted once each, and a good record after them is not counted
+    // Malformed packets are dropped whole and counted once each. A CHAIN_MUTE write and a good record after them
+    // are not counted.
     send_malformed();
     read_status(status);
     if (status.fb_errors != 7)
@@ -1416,6 +1431,341 @@
     wait_idle(3000);
   endtask
 
+  // Runs of the per-chain mute
+  task automatic wait_presented(int id, int limit, string what);
+    int waited;
+    waited = 0;
+    while (!u_traffic.presented(id) && waited < limit) begin
+      @(posedge clk_bb);
+      waited++;
+    end
+    if (!u_traffic.presented(id))
+      bench_error($sformatf("%s: block %0d reached no chain within %0d cycles", what, id, limit));
+  endtask
+
+  // A block that started at the egress with a single CHAIN_MUTE value, and that value
+  task automatic expect_mute(int id, logic [3:0] mute, string what);
+    if (u_traffic.mute_options(id) != 2'b01 || u_traffic.mute_taken(id) !== mute)
+      bench_error($sformatf("%s: block %0d started with mute options %b and took %b, expected %b alone", what, id,
+                            u_traffic.mute_options(id), u_traffic.mute_taken(id), mute));
+  endtask
+
+  task automatic check_drops(string what);
+    read_status(status);
+    for (int c = 0; c < 4; c++)
+      if (status.drops[c] != ((chain_drops[c] > 65535) ? 65535 : chain_drops[c]) ||
+          status.overrun[c] != (chain_drops[c] != 0))
+        bench_error($sformatf("%s: chain %0d STATUS drop count %0d overrun %0b, bench counted %0d", what, c,
+                              status.drops[c], status.overrun[c], chain_drops[c]));
+  endtask
+
+  task automatic run_mute_chains();
+    logic [3:0] masks [6] = '{4'b0110, 4'b1001, 4'b1111, 4'b0011, 4'b1110, 4'b0000};
+    int muted;
+
+    bring_up(2, 256, TRAFFIC_MIX, 48);
+
+    // Each chain muted alone and unmuted again, then other sets, while data, training and guard blocks run
+    for (int m = 0; m < 4; m++) begin
+      cycles(100 + $urandom % 200);
+      write_mute(32'(1 << m));
+      cycles(100 + $urandom % 200);
+      write_mute(32'h0);
+    end
+    for (int i = 0; i < 6; i++) begin
+      cycles(100 + $urandom % 200);
+      write_mute(32'(masks[i]));
+    end
+
+    // Only bits [3:0] are taken
+    write_mute(32'hFFFF_FFF5);
+    cycles(300);
+
+    // Drops on a muted chain and on one that is not are counted as before
+    u_traffic.ready_mode[0] = 1;
+    u_traffic.ready_mode[1] = 1;
+    cycles(1500);
+    u_traffic.ready_mode[0] = 0;
+    u_traffic.ready_mode[1] = 0;
+    write_mute(32'h0);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+    if (chain_drops[0] == 0 || chain_drops[1] == 0)
+      bench_error("the run dropped no beats on chains 0 and 1");
+    check_drops("mute_chains");
+    if (status.fb_errors != 0)
+      bench_error($sformatf("fb errors %0d after CHAIN_MUTE writes alone", status.fb_errors));
+
+    muted = u_traffic.muted_blocks[PATH_FUNC];
+    note($sformatf("%0d blocks came out with chains muted", muted));
+    if (muted < 40)
+      bench_error($sformatf("only %0d blocks came out with chains muted", muted));
+    u_traffic.check_block_rates();
+  endtask
+
+  // A write that lands while a block is open on the chains. The open block keeps the value it started with, and the
+  // next block takes the new one, also where broken framing decides where that block starts.
+  task automatic mute_in_open_block(int open_block, int next_block, logic [3:0] old_mute, logic [3:0] new_mute,
+                                    string what);
+    wait_presented(open_block, 3000, what);
+    write_mute(32'(new_mute));
+    if (u_traffic.presented(next_block))
+      bench_error($sformatf("%s: the write had not landed before block %0d reached the chains", what, next_block));
+    wait_idle(3000);
+    expect_mute(open_block, old_mute, what);
+    expect_mute(next_block, new_mute, what);
+  endtask
+
+  task automatic run_mute_open();
+    int open_block;
+    int next_block;
+
+    bring_up(0, 256, TRAFFIC_MIX, 16);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+
+    // A long data block, then a training block
+    open_block = u_traffic.add_block(KIND_DATA, 256);
+    next_block = u_traffic.add_block(KIND_TRAINING, 8);
+    void'(u_traffic.add_block(KIND_DATA, 8));
+    mute_in_open_block(open_block, next_block, 4'b0000, 4'b0011, "write inside a data block");
+
+    // A long training block, then a data block; chains 0 and 1 unmute and 2 and 3 mute
+    open_block = u_traffic.add_block(KIND_TRAINING, 256);
+    next_block = u_traffic.add_block(KIND_DATA, 8);
+    void'(u_traffic.add_block(KIND_GUARD, 3));
+    mute_in_open_block(open_block, next_block, 4'b0011, 4'b1100, "write inside a training block");
+
+    // The open block has no _last, so the next block starts with its _first
+    open_block = u_traffic.add_block(KIND_DATA, 256);
+    u_traffic.break_framing(open_block, 0, 1);
+    next_block = u_traffic.add_block(KIND_DATA, 16);
+    mute_in_open_block(open_block, next_block, 4'b1100, 4'b0101, "write in a block without _last");
+
+    // The next block has no _first, so it starts because no block is open
+    open_block = u_traffic.add_block(KIND_GUARD, 256);
+    next_block = u_traffic.add_block(KIND_DATA, 16);
+    u_traffic.break_framing(next_block, 1, 0);
+    mute_in_open_block(open_block, next_block, 4'b0101, 4'b1010, "write before a block without _first");
+
+    // The same after a gap of a few cycles, in which no beat is presented
+    open_block = u_traffic.add_block(KIND_TRAINING, 256);
+    next_block = u_traffic.add_block(KIND_DATA, 16, 0, {8'd4, 8'd4, 8'd4, 8'd4});
+    u_traffic.break_framing(next_block, 1, 0);
+    mute_in_open_block(open_block, next_block, 4'b1010, 4'b0111, "write before a gap and a block without _first");
+
+    // One-beat blocks back to back while the value changes, each whole
+    traffic_mode = TRAFFIC_MIX;
+    traffic_beats = 1;
+    cycles(200);
+    write_mute(32'h6);
+    cycles(200);
+    write_mute(32'h0);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+  endtask
+
+  task automatic run_mute_map();
+    int ticket;
+
+    bring_up(1, 64, TRAFFIC_MIX, 32);
+    traffic_mode = TRAFFIC_TRAINING;
+
+    // Chain 0 muted, whatever stream the map gives it
+    write_mute(32'h1);
+    write_map(8'h1B);
+    cycles(400);
+    write_map(8'h00);
+    cycles(400);
+
+    // Every chain takes stream 0 and only chains 1 and 2 are zero
+    write_mute(32'h6);
+    cycles(400);
+
+    // Map and mute written back to back, so that a block between them may take either of each
+    map_next = 8'h93;
+    mute_next = 4'b1000;
+    ticket = u_feedback.send_config(8'h02, 32'h93);
+    ticket = u_feedback.send_config(8'h04, 32'h8);
+    u_feedback.wait_ticket(ticket);
+    cycles(200);
+    map_committed = 8'h93;
+    mute_committed = 4'b1000;
+    cycles(400);
+
+    // Data blocks among them
+    traffic_mode = TRAFFIC_MIX;
+    write_mute(32'h9);
+    write_map(8'h4E);
+    cycles(600);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+    if (u_traffic.muted_blocks[PATH_FUNC] < 20)
+      bench_error($sformatf("only %0d blocks came out with chains muted", u_traffic.muted_blocks[PATH_FUNC]));
+    u_traffic.check_block_rates();
+  endtask
+
+  task automatic run_mute_bypass();
+    int gen;
+    int earlier;
+
+    bring_up(0, 64, TRAFFIC_MIX, 32);
+    write_mute(32'h5);
+    cycles(300);
+
+    // Power-down in mid-traffic. The blocks that take the pass-through line keep the mute.
+    path_allowed = PATH_BYPASS | PATH_FUNC;
+    path_target = PATH_BYPASS;
+    u_power.rail_allowed = 0;
+    pwr_sleep_set(1);
+    wait (pwr_off_req === 1'b1);
+    path_required = PATH_BYPASS;
+    wait (pwr_off_ack === 1'b1);
+    cycles(1000);
+    if (u_traffic.muted_blocks[PATH_BYPASS] == 0)
+      bench_error("no block on the pass-through line came out muted after the power-down");
+
+    // A write while the partitions are off
+    write_mute(32'h3);
+    earlier = u_traffic.muted_blocks[PATH_BYPASS];
+    cycles(1000);
+    if (u_traffic.muted_blocks[PATH_BYPASS] == earlier)
+      bench_error("no block on the pass-through line came out muted after the write with the rail off");
+
+    // Power-up keeps the value
+    gen = define_generation();
+    gen_floor = gen;
+    gen_top = gen;
+    path_required = 0;
+    path_allowed = PATH_BYPASS | PATH_FUNC;
+    path_target = PATH_FUNC;
+    u_power.rail_allowed = 1;
+    pwr_sleep_set(0);
+    earlier = u_traffic.muted_blocks[PATH_FUNC];
+    wait_path(PATH_FUNC, 60000, "power-up with chains muted");
+    wait_generation(gen, 3000, "power-up with chains muted");
+    cycles(1000);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+    if (u_traffic.muted_blocks[PATH_FUNC] == earlier)
+      bench_error("no functional block came out muted after the power-up");
+    read_status(status);
+    if (status.seq_state != 0)
+      bench_error($sformatf("sequencer state %0d after the power-up, expected 0 (ON)", status.seq_state));
+  endtask
+
+  // rst_fb_n alone, after five clk_fb edges
+  task automatic pulse_fb_reset();
+    @(posedge clk_fb);
+    #(0.4);
+    rst_fb_n = 1'b0;
+    repeat (5) @(posedge clk_fb);
+    #(0.7);
+    rst_fb_n = 1'b1;
+  endtask
+
+  task automatic run_mute_reset();
+    int earlier;
+
+    bring_up(0, 64, TRAFFIC_MIX, 64);
+    write_mute(32'hB);
+    cycles(300);
+
+    // rst_bb_n in mid-traffic returns CHAIN_MUTE to 0, on the pass-through line and after the reload
+    pulse_bb_reset(25);
+    earlier = u_traffic.muted_blocks[PATH_BYPASS] + u_traffic.muted_blocks[PATH_FUNC];
+    wait_path(PATH_FUNC, 60000, "reload after rst_bb_n");
+    wait_generation(gen_floor, 3000, "reload after rst_bb_n");
+    cycles(500);
+    if (u_traffic.muted_blocks[PATH_BYPASS] + u_traffic.muted_blocks[PATH_FUNC] != earlier)
+      bench_error("a block came out muted after rst_bb_n");
+
+    // rst_fb_n alone leaves it as written
+    write_mute(32'h6);
+    cycles(300);
+    pulse_fb_reset();
+    earlier = u_traffic.muted_blocks[PATH_FUNC];
+    cycles(1000);
+    if (u_traffic.muted_blocks[PATH_FUNC] == earlier)
+      bench_error("no block came out muted after rst_fb_n");
+    write_mute(32'h0);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+    read_status(status);
+    if (status.set_count != 1 || status.fb_errors != 0 || status.seq_state != 0)
+      bench_error($sformatf("after the resets: set count %0d, fb errors %0d, state %0d", status.set_count,
+                            status.fb_errors, status.seq_state));
+  endtask
+
+  // A stream beat and a CHAIN_MUTE write presented in the first cycle after rst_bb_n ends, and a write in the first
+  // clk_fb cycle after rst_fb_n ends. Each is held until ready rises and then taken like any other.
+  task automatic run_mute_first_cycle();
+    longint release_cycle;
+    int first_block;
+    int ticket;
+
+    bring_up(0, 64, TRAFFIC_MIX, 16);
+    write_mute(32'h9);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+
+    @(posedge clk_bb);
+    #(0.21);
+    rst_bb_n = 1'b0;
+    expect_after_bb_reset();
+    cycles(20);
+    #(0.13);
+    rst_bb_n = 1'b1;
+    release_cycle = u_traffic.cycle;
+    first_block = u_traffic.add_block(KIND_TRAINING, 12);
+    mute_next = 4'b0110;
+    ticket = u_feedback.send_config(8'h04, 32'h6);
+    @(posedge clk_bb);
+    #(0.1);
+    if (stream_valid !== 4'b1111)
+      bench_error("the first beat after rst_bb_n was not presented in the first cycle");
+    while (u_traffic.last_accept_cycle <= release_cycle && u_traffic.cycle < release_cycle + 8)
+      @(posedge clk_bb);
+    if (u_traffic.last_accept_cycle <= release_cycle || u_traffic.last_accept_cycle > release_cycle + 4)
+      bench_error($sformatf("the first beat after rst_bb_n was accepted at cycle %0d, released at %0d",
+                            u_traffic.last_accept_cycle, release_cycle));
+    u_feedback.wait_ticket(ticket);
+    cycles(200);
+    mute_committed = 4'b0110;
+    wait_idle(3000);
+    if (!u_traffic.presented(first_block) || u_traffic.mute_taken(first_block) === 4'b1001)
+      bench_error($sformatf("the first block after rst_bb_n took mute %b", u_traffic.mute_taken(first_block)));
+
+    // Traffic through the reload, with the written value
+    traffic_mode = TRAFFIC_MIX;
+    wait_path(PATH_FUNC, 60000, "reload after rst_bb_n");
+    wait_generation(gen_floor, 3000, "reload after rst_bb_n");
+    cycles(300);
+
+    // rst_fb_n with a write queued at its release
+    @(posedge clk_fb);
+    #(0.4);
+    rst_fb_n = 1'b0;
+    repeat (5) @(posedge clk_fb);
+    #(0.7);
+    rst_fb_n = 1'b1;
+    mute_next = 4'b1100;
+    ticket = u_feedback.send_config(8'h04, 32'hC);
+    @(posedge clk_fb);
+    #(0.1);
+    if (fb_valid !== 1'b1)
+      bench_error("the write after rst_fb_n was not presented in the first clk_fb cycle");
+    u_feedback.wait_ticket(ticket);
+    cycles(200);
+    mute_committed = 4'b1100;
+    cycles(500);
+    traffic_mode = TRAFFIC_OFF;
+    wait_idle(3000);
+    read_status(status);
+    if (status.fb_errors != 0 || status.seq_state != 0)
+      bench_error($sformatf("after the resets: fb errors %0d, state %0d", status.fb_errors, status.seq_state));
+  endtask
+
   // Watchdog
   initial begin
     if (!$value$plusargs("watchdog=%d", watchdog_cycles))
@@ -1475,7 +1825,8 @@
 
     $display("run %s, seed %0d, clk_bb period %0.3f ns", test, seed, period_ns());
     if (!(test inside {"workload", "blocks", "csi_race", "chain_ready", "skew", "power", "reset_bb", "reset_fb", "tap",
-                       "swap"})) begin
+                       "swap", "mute_chains", "mute_open", "mute_map", "mute_bypass", "mute_reset",
+                       "mute_first_cycle"})) begin
       bench_error($sformatf("unknown run %s", test));
       finish_run();
     end
@@ -1572,5 +1923,59 @@
       finish_run();
     end
   end
+
+  initial begin
+    #(0.1);
+    wait (started);
+    if (test == "mute_chains") begin
+      run_mute_chains();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #(0.1);
+    wait (started);
+    if (test == "mute_open") begin
+      run_mute_open();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #(0.1);
+    wait (started);
+    if (test == "mute_map") begin
+      run_mute_map();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #(0.1);
+    wait (started);
+    if (test == "mute_bypass") begin
+      run_mute_bypass();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #(0.1);
+    wait (started);
+    if (test == "mute_reset") begin
+      run_mute_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #(0.1);
+    wait (started);
+    if (test == "mute_first_cycle") begin
+      run_mute_first_cycle();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tb/halimede_tb_pkg.sv b/tb/halimede_tb_pkg.sv
--- a/tb/halimede_tb_pkg.sv
+++ b/tb/halimede_tb_pkg.sv
@@ -96,6 +96,14 @@
     return y;
   endfunction
 
+  // A muted chain carries zeros in every data bit, and the others what they would carry anyway
+  function automatic bit chains_match(quad_t expected, quad_t actual, logic [3:0] mute);
+    for (int m = 0; m < 4; m++)
+      if (mute[m] ? actual[m] !== '0 : actual[m] !== expected[m])
+        return 0;
+    return 1;
+  endfunction
+
   function automatic quad_t spatial_map(logic [7:0] map, quad_t x);
     quad_t y;
     for (int m = 0; m < 4; m++)
@@ -222,6 +230,11 @@
   logic [7:0] map_committed;
   logic [7:0] map_next;
 
+  // CHAIN_MUTE as the egress may read it at a block's first beat: the value surely in effect, and the value of a
+  // write that may not have landed yet
+  logic [3:0] mute_committed;
+  logic [3:0] mute_next;
+
   // Per-group record version of a mixed generation (0 old, 1 new), for the order check
   bit       group_new [GROUPS];
 
@@ -259,6 +272,8 @@
     path_required = PATH_BYPASS;
     map_committed = MAP_IDENTITY;
     map_next = MAP_IDENTITY;
+    mute_committed = '0;
+    mute_next = '0;
     latency_min = 64'sh7fffffffffffffff;
     latency_max = 0;
     checked_beats = 0;
diff -ruN a/tb/halimede_tb_traffic.sv b/tb/halimede_tb_traffic.sv
--- a/tb/halimede_tb_traffic.sv
+++ b/tb/halimede_tb_traffic.sv
@@ -50,6 +50,11 @@
     logic [7:0] map_low;
     logic [7:0] map_high;
     int         mask;
+    logic [3:0] mute_old;
+    logic [3:0] mute_new;
+    bit [1:0]   mute_options;
+    int         pairs_old;
+    int         pairs_new;
     bit         started;
     bit         resolved;
     bit         failed;
@@ -82,10 +87,18 @@
   int       block_path [int];
   int       block_gen [int];
 
+  // Block framing at the egress, and the CHAIN_MUTE values that the open block may have taken there
+  bit         egress_open;
+  logic [3:0] egress_mute [2];
+  bit [1:0]   egress_options;
+
   // Chain ready patterns: 0 high, 1 random low, 2 low
   int       ready_mode [4];
   int       ready_low_percent;
 
+  // Blocks that came out with at least one chain muted, by path
+  int       muted_blocks [3];
+
   // Throughput window
   bit       measuring;
   longint   measure_beats;
@@ -108,7 +121,13 @@
     measure_last = 0;
     pending_base = 0;
     chain_seq = 0;
+    egress_open = 0;
+    egress_mute[0] = '0;
+    egress_mute[1] = '0;
+    egress_options = 2'b01;
     ready_low_percent = 30;
+    for (int p = 0; p < 3; p++)
+      muted_blocks[p] = 0;
     for (int k = 0; k < 4; k++) begin
       stream_block[k] = 0;
       stream_beat[k] = 0;
@@ -187,6 +206,11 @@
     snap.map_low = map_committed;
     snap.map_high = map_next;
     snap.mask = 0;
+    snap.mute_old = '0;
+    snap.mute_new = '0;
+    snap.mute_options = 2'b01;
+    snap.pairs_old = 0;
+    snap.pairs_new = 0;
     snap.started = 0;
     snap.resolved = 0;
     snap.failed = 0;
@@ -332,11 +356,14 @@
     return mask;
   endfunction
 
-  function automatic bit mixed_match(int g, int group_index, quad_t x, quad_t actual, output bit new_record);
+  // A group of a mixed generation comes from the old or the new record of its group. Once a group has shown the new
+  // one, a later block may not show the old one.
+  function automatic bit mixed_match(int g, int group_index, quad_t x, quad_t actual, logic [3:0] mute,
+                                     output bit new_record);
     bit old_match;
     bit new_match;
-    old_match = precode(gen_word[g][group_index], x) == actual;
-    new_match = precode(gen_other[g][group_index], x) == actual;
+    old_match = chains_match(precode(gen_word[g][group_index], x), actual, mute);
+    new_match = chains_match(precode(gen_other[g][group_index], x), actual, mute);
     new_record = new_match && !old_match;
     if (old_match && !new_match && group_new[group_index])
       return 0;
@@ -353,7 +380,11 @@
     int path;
     int gen;
     bit new_record;
+    bit any_new;
     quad_t expected;
+    logic [3:0] mutes [2];
+    int pairs [2];
+    int next_pairs [2];
     string text;
 
     // Reserved kind 3 is taken as guard, and the chains may show it as either. The chains carry _first and _last
@@ -368,31 +399,49 @@
                             group.block, group.beat, kind, first, last, block.kind, block_first && !block.no_first,
                             block_last && !block.no_last));
 
+    // The mute options come from the egress block that this block starts or continues
     if (!expects[group.block].started) begin
       expects[group.block].mask = first_mask(group.block, block.kind);
       expects[group.block].started = 1;
+      expects[group.block].mute_old = egress_mute[0];
+      expects[group.block].mute_new = egress_mute[1];
+      expects[group.block].mute_options = egress_options;
+      expects[group.block].pairs_old = egress_options[0] ? expects[group.block].mask : 0;
+      expects[group.block].pairs_new = egress_options[1] ? expects[group.block].mask : 0;
     end
     mask = expects[group.block].mask;
-    live = 0;
+    mutes[0] = expects[group.block].mute_old;
+    mutes[1] = expects[group.block].mute_new;
+    pairs[0] = expects[group.block].pairs_old;
+    pairs[1] = expects[group.block].pairs_new;
+
+    // Every candidate with every mute option that is still open for the block
+    next_pairs[0] = 0;
+    next_pairs[1] = 0;
     for (int c = 0; c < 10; c++) begin
-      if (mask[c]) begin
-        if (c == 0)
-          expected = group.x;
-        else if (block.kind != KIND_DATA)
-          expected = spatial_map((c == 1) ? expects[group.block].map_low : expects[group.block].map_high, group.x);
-        else if (gen_mixed[c - 1]) begin
-          if (mixed_match(c - 1, index, group.x, actual, new_record)) begin
-            live |= 1 << c;
-            if (new_record && mask == (1 << c))
-              group_new[index] = 1;
+      if (((pairs[0] | pairs[1]) & (1 << c)) == 0)
+        continue;
+      if (c == 0)
+        expected = group.x;
+      else if (block.kind != KIND_DATA)
+        expected = spatial_map((c == 1) ? expects[group.block].map_low : expects[group.block].map_high, group.x);
+      else if (gen_mixed[c - 1]) begin
+        any_new = 0;
+        for (int v = 0; v < 2; v++)
+          if (pairs[v][c] && mixed_match(c - 1, index, group.x, actual, mutes[v], new_record)) begin
+            next_pairs[v] |= 1 << c;
+            any_new |= new_record;
           end
-          continue;
-        end else
-          expected = precode(gen_word[c - 1][index], group.x);
-        if (expected == actual)
-          live |= 1 << c;
-      end
+        if (any_new && mask == (1 << c))
+          group_new[index] = 1;
+        continue;
+      end else
+        expected = precode(gen_word[c - 1][index], group.x);
+      for (int v = 0; v < 2; v++)
+        if (pairs[v][c] && chains_match(expected, actual, mutes[v]))
+          next_pairs[v] |= 1 << c;
     end
+    live = next_pairs[0] | next_pairs[1];
 
     if (live == 0) begin
       if (!expects[group.block].failed) begin
@@ -409,6 +458,11 @@
             text = {text, $sformatf("\n    candidate %0d chain 0 expected %h", c, expected[0])};
           end
         text = {text, $sformatf("\n    chain 0 got %h", actual[0])};
+        case (expects[group.block].mute_options)
+          2'b11: text = {text, $sformatf("\n    CHAIN_MUTE %b or %b", mutes[0], mutes[1])};
+          2'b10: text = {text, $sformatf("\n    CHAIN_MUTE %b", mutes[1])};
+          default: text = {text, $sformatf("\n    CHAIN_MUTE %b", mutes[0])};
+        endcase
         if (beat_errors == 0) begin
           for (int k = 0; k < 4; k++)
             text = {text, $sformatf("\n    stream %0d %h   chain %0d %h", k, group.x[k], k, actual[k])};
@@ -421,13 +475,26 @@
       end
       expects[group.block].failed = 1;
       live = mask;
+      next_pairs = pairs;
     end
     expects[group.block].mask = live;
+    expects[group.block].pairs_old = next_pairs[0];
+    expects[group.block].pairs_new = next_pairs[1];
+    if (next_pairs[0] == 0)
+      egress_options[0] = 0;
+    if (next_pairs[1] == 0)
+      egress_options[1] = 0;
+
+    // A whole block that took the new value shows that the write has landed
+    if (block_last && !expects[group.block].failed && next_pairs[0] == 0 && next_pairs[1] != 0)
+      mute_committed = mutes[1];
 
     if (block_last && !expects[group.block].failed) begin
       path = (live == 1) ? PATH_BYPASS : (live[0] ? 0 : PATH_FUNC);
       block_path[group.block] = path;
       path_blocks[path]++;
+      if (((next_pairs[0] != 0) ? mutes[0] : mutes[1]) != '0)
+        muted_blocks[path]++;
       if (path != 0) begin
         if (path != last_path)
           path_change_cycle = block_first_accept[group.block];
@@ -476,7 +543,9 @@
 
     if (reset_edge) begin
       reset_edge = 0;
+      egress_open = 0;
     end else if (!rst_bb_n) begin
+      egress_open = 0;
       if (chain_valid !== 4'b0000 && reset_applied)
         bench_error($sformatf("chain valid %b while rst_bb_n is low", chain_valid));
     end else if (reset_applied && $isunknown(chain_valid)) begin
@@ -496,6 +565,14 @@
           latency_max = latency;
         for (int m = 0; m < 4; m++)
           actual[m] = chain_data[m];
+
+        // As at the ingress, a beat starts a block at the egress if it is first or no block is open
+        if (chain_first[0] === 1'b1 || !egress_open) begin
+          egress_mute[0] = mute_committed;
+          egress_mute[1] = mute_next;
+          egress_options = (mute_next != mute_committed) ? 2'b11 : 2'b01;
+        end
+        egress_open = chain_last[0] !== 1'b1;
         if (chain_kind[0] !== chain_kind[1] || chain_kind[0] !== chain_kind[2] || chain_kind[0] !== chain_kind[3] ||
             chain_first[0] !== chain_first[3] || chain_last[0] !== chain_last[3])
           bench_error("chain kind, first or last differ between chains");
@@ -516,6 +593,22 @@
     end
   end
 
+  // A block's mute options: bit 0 for the value in effect when it started at the egress, bit 1 for a write that
+  // may have landed before that
+  function automatic bit presented(int id);
+    return expects.exists(id) && expects[id].started;
+  endfunction
+
+  function automatic bit [1:0] mute_options(int id);
+    return presented(id) ? expects[id].mute_options : 2'b00;
+  endfunction
+
+  function automatic logic [3:0] mute_taken(int id);
+    if (!presented(id))
+      return 'x;
+    return (expects[id].pairs_old != 0) ? expects[id].mute_old : expects[id].mute_new;
+  endfunction
+
   // Training and guard blocks that were presented without skew or gaps must move at one beat per cycle
   function automatic void check_block_rates();
     foreach (blocks[id])
diff -ruN a/model/halimede_model.py b/model/halimede_model.py
--- a/model/halimede_model.py
+++ b/model/halimede_model.py
@@ -20,10 +20,12 @@
 REG_OUT_SHIFT = 0x01
 REG_SPATIAL_MAP = 0x02
 REG_STATUS_CLEAR = 0x03
+REG_CHAIN_MUTE = 0x04
 
 ALPHA_RESET = 0x000100
 OUT_SHIFT_RESET = 1
 SPATIAL_MAP_IDENTITY = 0xE4
+CHAIN_MUTE_RESET = 0x0
 
 KIND_DATA = 0
 KIND_TRAINING = 1
@@ -249,12 +251,20 @@
     return list(stream_beats)
 
 
-def chain_beats(kind, coef_word, stream_beats, map_value, bypassed=False):
+def mute(chain_beats, mute_value):
+    """CHAIN_MUTE: chain m carries zeros while bit m is set, on every path."""
+    return [0 if (mute_value >> m) & 1 else beat for m, beat in enumerate(chain_beats)]
+
+
+def chain_beats(kind, coef_word, stream_beats, map_value, bypassed=False, mute_value=CHAIN_MUTE_RESET):
+    """Chain beats of one group. The block's CHAIN_MUTE is the value at its first beat, held to its last."""
     if bypassed:
-        return bypass(stream_beats)
-    if kind == KIND_DATA:
-        return precode_beat(coef_word, stream_beats)
-    return spatial_map(stream_beats, map_value)
+        beats = bypass(stream_beats)
+    elif kind == KIND_DATA:
+        beats = precode_beat(coef_word, stream_beats)
+    else:
+        beats = spatial_map(stream_beats, map_value)
+    return mute(beats, mute_value)
 
 
 # Feedback packets (lists of (word, last))
