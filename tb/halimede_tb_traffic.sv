// Stream drivers, chain monitors and the scoreboard of the top-level testbench
`timescale 1ns/1ps
module halimede_tb_traffic
  import halimede_tb_pkg::*;
(
  input  logic             clk_bb,
  input  logic             rst_bb_n,
  output logic [3:0][95:0] stream_data,
  output logic [3:0]       stream_valid,
  output logic [3:0]       stream_first,
  output logic [3:0]       stream_last,
  output logic [3:0][1:0]  stream_kind,
  input  logic [3:0]       stream_ready,
  input  logic [3:0][95:0] chain_data,
  input  logic [3:0]       chain_valid,
  input  logic [3:0]       chain_first,
  input  logic [3:0]       chain_last,
  input  logic [3:0][1:0]  chain_kind,
  output logic [3:0]       chain_ready
);

  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_FULL   = 1;
  localparam int SOURCE_FILE0  = 2;
  localparam int SOURCE_FILE3  = 3;

  typedef struct packed {
    logic [1:0]      kind;
    logic [9:0]      beats;
    logic [3:0]      source;
    logic [3:0][7:0] skew;
    logic [7:0]      gap_percent;
    logic            no_first;
    logic            no_last;
  } block_t;

  typedef struct {
    int       block;
    int       beat;
    quad_t    x;
    int       filled;
    longint   accept_last;
  } group_t;

  typedef struct {
    int         gen_low;
    int         gen_top;
    int         path_allowed;
    int         path_required;
    logic [7:0] map_low;
    logic [7:0] map_high;
    int         mask;
    logic [3:0] mute_old;
    logic [3:0] mute_new;
    bit [1:0]   mute_options;
    int         pairs_old;
    int         pairs_new;
    bit         started;
    bit         resolved;
    bit         failed;
  } expect_t;

  longint   cycle;
  longint   last_accept_cycle;
  int       seed;
  beat_t    file0_beats [1024];
  beat_t    file3_beats [1024];

  // Blocks in order; every stream walks the same list
  block_t   blocks [$];
  int       stream_block [4];
  int       stream_beat [4];
  int       stream_wait [4];
  longint   stream_seq [4];

  // Accepted groups waiting for their chain beats
  group_t   pending [$];
  longint   pending_base;
  longint   chain_seq;
  bit       reset_edge;
  bit       stream_reset_edge;
  bit       reset_applied;

  expect_t  expects [int];
  longint   block_first_accept [int];
  longint   block_last_accept [int];
  int       block_path [int];
  int       block_gen [int];

  // Block framing at the egress, and the CHAIN_MUTE values that the open block may have taken there
  bit         egress_open;
  logic [3:0] egress_mute [2];
  bit [1:0]   egress_options;

  // Chain ready patterns: 0 high, 1 random low, 2 low
  int       ready_mode [4];
  int       ready_low_percent;

  // Blocks that came out with at least one chain muted, by path
  int       muted_blocks [3];

  // Data blocks open when the rail is lost, and the data that their beats carry once the clamps cut them off
  bit       block_cut [int];
  bit       cut_reached [int];
  quad_t    cut_data [int];
  quad_t    cut_previous [int];
  int       cut_beats [int];

  // Throughput window
  bit       measuring;
  longint   measure_beats;
  longint   measure_first;
  longint   measure_last;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("tests/cases/data_set0_in.hex", file0_beats);
    $readmemh("tests/cases/data_set3_in.hex", file3_beats);
    cycle = 0;
    last_accept_cycle = 0;
    reset_edge = 0;
    stream_reset_edge = 0;
    reset_applied = 0;
    measuring = 0;
    measure_beats = 0;
    measure_first = 0;
    measure_last = 0;
    pending_base = 0;
    chain_seq = 0;
    egress_open = 0;
    egress_mute[0] = '0;
    egress_mute[1] = '0;
    egress_options = 2'b01;
    ready_low_percent = 30;
    for (int p = 0; p < 3; p++)
      muted_blocks[p] = 0;
    for (int k = 0; k < 4; k++) begin
      stream_block[k] = 0;
      stream_beat[k] = 0;
      stream_wait[k] = 0;
      stream_seq[k] = 0;
      ready_mode[k] = 0;
    end
    stream_data = '0;
    stream_valid = '0;
    stream_first = '0;
    stream_last = '0;
    stream_kind = '0;
    chain_ready = '1;
  end

  // Block queue
  function automatic int add_block(logic [1:0] kind, int beats, int source = SOURCE_RANDOM,
                                   logic [3:0][7:0] skew = '0, int gap_percent = 0);
    block_t block;
    block.kind = kind;
    block.beats = 10'(beats);
    block.source = 4'(source);
    block.skew = skew;
    block.gap_percent = 8'(gap_percent);
    block.no_first = 1'b0;
    block.no_last = 1'b0;
    blocks.push_back(block);
    return blocks.size() - 1;
  endfunction

  function automatic void cut_block(int id);
    block_cut[id] = 1;
    cut_reached[id] = 0;
    cut_beats[id] = 0;
  endfunction

  // Broken framing: the first beat goes without _first, or the last without _last
  function automatic void break_framing(int id, bit no_first, bit no_last);
    blocks[id].no_first = no_first;
    blocks[id].no_last = no_last;
  endfunction

  function automatic int blocks_ahead();
    int lowest;
    lowest = stream_block[0];
    for (int k = 1; k < 4; k++)
      if (stream_block[k] < lowest)
        lowest = stream_block[k];
    return blocks.size() - lowest;
  endfunction

  function automatic bit idle();
    return blocks_ahead() == 0 && pending.size() == 0;
  endfunction

  function automatic beat_t beat_value(int id, int n, int k);
    beat_t value;
    logic [31:0] word;
    case (int'(blocks[id].source))
      SOURCE_FILE0: return file0_beats[4 * n + k];
      SOURCE_FILE3: return file3_beats[4 * n + k];
      default: begin
        for (int w = 0; w < 3; w++) begin
          word = mix(32'(seed) * 32'h9e3779b9 ^ mix(32'(id) * 32'h85ebca6b ^ 32'(1024 * n + 4 * k + w)));
          value[32 * w +: 32] = word;
        end
        if (int'(blocks[id].source) == SOURCE_FULL)
          for (int i = 0; i < 8; i++)
            value[12 * i +: 12] = value[12 * i] ? 12'h800 : 12'h7ff;
        return value;
      end
    endcase
  endfunction

  // Scoreboard expectations, taken when a block's first group is accepted
  function automatic expect_t snapshot();
    expect_t snap;
    snap.gen_low = gen_floor;
    snap.gen_top = gen_top;
    snap.path_allowed = path_allowed;
    snap.path_required = path_required;
    snap.map_low = map_committed;
    snap.map_high = map_next;
    snap.mask = 0;
    snap.mute_old = '0;
    snap.mute_new = '0;
    snap.mute_options = 2'b01;
    snap.pairs_old = 0;
    snap.pairs_new = 0;
    snap.started = 0;
    snap.resolved = 0;
    snap.failed = 0;
    return snap;
  endfunction

  function automatic void accept(int k);
    int id;
    int n;
    longint index;
    group_t group;

    id = stream_block[k];
    n = stream_beat[k];
    index = stream_seq[k] - pending_base;
    while (index >= pending.size()) begin
      group.block = -1;
      group.beat = 0;
      group.x = '0;
      group.filled = 0;
      group.accept_last = 0;
      pending.push_back(group);
    end
    group = pending[index];
    if (group.filled == 0) begin
      group.block = id;
      group.beat = n;
    end else if (group.block != id || group.beat != n) begin
      bench_error($sformatf("stream %0d beat %0d of block %0d does not line up with the other streams", k, n, id));
    end
    group.x[k] = stream_data[k];
    group.filled++;
    group.accept_last = cycle;
    pending[index] = group;
    last_accept_cycle = cycle;
    stream_seq[k]++;

    if (group.filled == 4) begin
      if (n == 0) begin
        expects[id] = snapshot();
        block_first_accept[id] = cycle;
      end
      block_last_accept[id] = cycle;
    end

    // Next beat, or the next block after its skew
    stream_beat[k]++;
    if (stream_beat[k] == int'(blocks[id].beats)) begin
      stream_block[k]++;
      stream_beat[k] = 0;
      if (stream_block[k] < blocks.size())
        stream_wait[k] = int'(blocks[stream_block[k]].skew[k]);
    end else if (blocks[id].gap_percent != 0 && ($urandom % 100) < blocks[id].gap_percent) begin
      stream_wait[k] = 1 + $urandom % 3;
    end
  endfunction

  // A reset drops every block that has started; the streams go on with the next one.
  function automatic void abandon_blocks();
    int next;
    next = 0;
    for (int k = 0; k < 4; k++) begin
      if (stream_block[k] + ((stream_beat[k] != 0) ? 1 : 0) > next)
        next = stream_block[k] + ((stream_beat[k] != 0) ? 1 : 0);
    end
    for (int k = 0; k < 4; k++) begin
      stream_block[k] = next;
      stream_beat[k] = 0;
      stream_wait[k] = 0;
    end
    pending_base += pending.size();
    pending.delete();
    for (int k = 0; k < 4; k++)
      stream_seq[k] = pending_base;
    chain_seq = pending_base;
  endfunction

  always @(negedge rst_bb_n) begin
    reset_edge = 1;
    stream_reset_edge = 1;
  end

  // Stream drivers
  // Stream ready is a plain register, so it falls at the first edge after rst_bb_n falls. A beat taken at that
  // edge is lost with the others in flight. From the next edge on ready must be 0 until the reset ends.
  always @(posedge clk_bb) begin
    bit first_reset_edge;

    cycle <= cycle + 1;
    first_reset_edge = stream_reset_edge;
    stream_reset_edge = 0;

    if (reset_edge || !rst_bb_n)
      abandon_blocks();

    for (int k = 0; k < 4; k++) begin
      if (reset_applied && !rst_bb_n && !first_reset_edge && stream_ready[k] !== 1'b0)
        bench_error($sformatf("stream%0d_ready is %b while rst_bb_n is low", k, stream_ready[k]));
      else if (stream_valid[k] && stream_ready[k] === 1'b1 && rst_bb_n)
        accept(k);
      if (reset_applied && rst_bb_n && $isunknown(stream_ready[k]))
        bench_error($sformatf("stream%0d_ready is unknown", k));
    end

    for (int k = 0; k < 4; k++) begin
      if (stream_wait[k] > 0) begin
        stream_wait[k]--;
        stream_valid[k] <= 1'b0;
      end else if (stream_block[k] < blocks.size()) begin
        stream_valid[k] <= 1'b1;
        stream_data[k] <= beat_value(stream_block[k], stream_beat[k], k);
        stream_first[k] <= stream_beat[k] == 0 && !blocks[stream_block[k]].no_first;
        stream_last[k] <= stream_beat[k] == int'(blocks[stream_block[k]].beats) - 1 && !blocks[stream_block[k]].no_last;
        stream_kind[k] <= blocks[stream_block[k]].kind;
      end else begin
        stream_valid[k] <= 1'b0;
      end
    end
  end

  // Candidates of a block: bit 0 bypass, bit 1 + g generation g of a data block, bits 1 and 2 the spatial maps
  function automatic int first_mask(int id, logic [1:0] kind);
    expect_t snap;
    int mask;
    int low;
    snap = expects[id];
    mask = 0;
    if ((snap.path_allowed & PATH_BYPASS) != 0 && snap.path_required != PATH_FUNC)
      mask |= 1;
    if ((snap.path_allowed & PATH_FUNC) != 0 && snap.path_required != PATH_BYPASS) begin
      if (kind == KIND_DATA) begin
        low = (gen_committed > snap.gen_low) ? gen_committed : snap.gen_low;
        for (int g = low; g <= snap.gen_top; g++)
          if (!gen_excluded[g])
            mask |= 2 << g;
      end else begin
        if (snap.map_low == map_committed || snap.map_high != map_committed)
          mask |= 2;
        if (snap.map_high != snap.map_low)
          mask |= 4;
      end
    end
    return mask;
  endfunction

  // A group of a mixed generation comes from the old or the new record of its group. Once a group has shown the new
  // one, a later block may not show the old one.
  function automatic bit mixed_match(int g, int group_index, quad_t x, quad_t actual, logic [3:0] mute,
                                     output bit new_record);
    bit old_match;
    bit new_match;
    old_match = chains_match(precode(gen_word[g][group_index], x), actual, mute);
    new_match = chains_match(precode(gen_other[g][group_index], x), actual, mute);
    new_record = new_match && !old_match;
    if (old_match && !new_match && group_new[group_index])
      return 0;
    return old_match || new_match;
  endfunction

  function automatic void check_group(group_t group, quad_t actual, logic [1:0] kind, bit first, bit last);
    block_t block;
    bit block_first;
    bit block_last;
    int index;
    int mask;
    int live;
    int path;
    int gen;
    bit new_record;
    bit any_new;
    quad_t expected;
    logic [3:0] mutes [2];
    int pairs [2];
    int next_pairs [2];
    string text;

    // Reserved kind 3 is taken as guard, and the chains may show it as either. The chains carry _first and _last
    // as the streams sent them, and a block longer than 256 beats starts again at group 0.
    block = blocks[group.block];
    block_first = group.beat == 0;
    block_last = group.beat == int'(block.beats) - 1;
    index = group.beat % GROUPS;
    if (!(kind === block.kind || (block.kind == KIND_RESERVED && kind === KIND_GUARD)) ||
        first !== (block_first && !block.no_first) || last !== (block_last && !block.no_last))
      bench_error($sformatf("block %0d beat %0d: chain kind %0d first %0b last %0b, expected %0d %0b %0b",
                            group.block, group.beat, kind, first, last, block.kind, block_first && !block.no_first,
                            block_last && !block.no_last));

    // The mute options come from the egress block that this block starts or continues
    if (!expects[group.block].started) begin
      expects[group.block].mask = first_mask(group.block, block.kind);
      expects[group.block].started = 1;
      expects[group.block].mute_old = egress_mute[0];
      expects[group.block].mute_new = egress_mute[1];
      expects[group.block].mute_options = egress_options;
      expects[group.block].pairs_old = egress_options[0] ? expects[group.block].mask : 0;
      expects[group.block].pairs_new = egress_options[1] ? expects[group.block].mask : 0;
    end
    mask = expects[group.block].mask;
    mutes[0] = expects[group.block].mute_old;
    mutes[1] = expects[group.block].mute_new;
    pairs[0] = expects[group.block].pairs_old;
    pairs[1] = expects[group.block].pairs_new;

    // Every candidate with every mute option that is still open for the block
    next_pairs[0] = 0;
    next_pairs[1] = 0;
    for (int c = 0; c < 10; c++) begin
      if (((pairs[0] | pairs[1]) & (1 << c)) == 0)
        continue;
      if (c == 0)
        expected = group.x;
      else if (block.kind != KIND_DATA)
        expected = spatial_map((c == 1) ? expects[group.block].map_low : expects[group.block].map_high, group.x);
      else if (gen_mixed[c - 1]) begin
        any_new = 0;
        for (int v = 0; v < 2; v++)
          if (pairs[v][c] && mixed_match(c - 1, index, group.x, actual, mutes[v], new_record)) begin
            next_pairs[v] |= 1 << c;
            any_new |= new_record;
          end
        if (any_new && mask == (1 << c))
          group_new[index] = 1;
        continue;
      end else
        expected = precode(gen_word[c - 1][index], group.x);
      for (int v = 0; v < 2; v++)
        if (pairs[v][c] && chains_match(expected, actual, mutes[v]))
          next_pairs[v] |= 1 << c;
    end
    live = next_pairs[0] | next_pairs[1];

    // A cut block keeps its path to its end. From the first beat whose results the clamps stop, every beat carries
    // the data of the last precoded beat, which the return registers keep.
    if (block_cut.exists(group.block)) begin
      if (!cut_reached[group.block] && live == 0 && group.beat > 0 && actual === cut_previous[group.block]) begin
        cut_reached[group.block] = 1;
        cut_data[group.block] = actual;
      end
      if (cut_reached[group.block]) begin
        if (actual !== cut_data[group.block] && !expects[group.block].failed) begin
          beat_error($sformatf("block %0d beat %0d, cut by the loss of the rail: chain 0 %h, expected the last precoded %h",
                               group.block, group.beat, actual[0], cut_data[group.block][0]));
          expects[group.block].failed = 1;
        end
        cut_beats[group.block]++;
        live = mask;
        next_pairs = pairs;
      end
      cut_previous[group.block] = actual;
    end

    if (live == 0) begin
      if (!expects[group.block].failed) begin
        text = $sformatf("block %0d (kind %0d, %0d beats) beat %0d matches no candidate (mask %b)",
                         group.block, block.kind, block.beats, group.beat, mask);
        for (int c = 0; c < 10; c++)
          if (mask[c] && !(block.kind == KIND_DATA && c > 0 && gen_mixed[c - 1])) begin
            if (c == 0)
              expected = group.x;
            else if (block.kind != KIND_DATA)
              expected = spatial_map((c == 1) ? expects[group.block].map_low : expects[group.block].map_high, group.x);
            else
              expected = precode(gen_word[c - 1][index], group.x);
            text = {text, $sformatf("\n    candidate %0d chain 0 expected %h", c, expected[0])};
          end
        text = {text, $sformatf("\n    chain 0 got %h", actual[0])};
        case (expects[group.block].mute_options)
          2'b11: text = {text, $sformatf("\n    CHAIN_MUTE %b or %b", mutes[0], mutes[1])};
          2'b10: text = {text, $sformatf("\n    CHAIN_MUTE %b", mutes[1])};
          default: text = {text, $sformatf("\n    CHAIN_MUTE %b", mutes[0])};
        endcase
        if (beat_errors == 0) begin
          for (int k = 0; k < 4; k++)
            text = {text, $sformatf("\n    stream %0d %h   chain %0d %h", k, group.x[k], k, actual[k])};
          if (block.kind == KIND_DATA)
            for (int c = 1; c < 10; c++)
              if (mask[c])
                text = {text, $sformatf("\n    generation %0d word %h", c - 1, gen_word[c - 1][index])};
        end
        beat_error(text);
      end
      expects[group.block].failed = 1;
      live = mask;
      next_pairs = pairs;
    end
    expects[group.block].mask = live;
    expects[group.block].pairs_old = next_pairs[0];
    expects[group.block].pairs_new = next_pairs[1];
    if (next_pairs[0] == 0)
      egress_options[0] = 0;
    if (next_pairs[1] == 0)
      egress_options[1] = 0;

    // A whole block that took the new value shows that the write has landed
    if (block_last && !expects[group.block].failed && next_pairs[0] == 0 && next_pairs[1] != 0)
      mute_committed = mutes[1];

    if (block_last && !expects[group.block].failed) begin
      path = (live == 1) ? PATH_BYPASS : (live[0] ? 0 : PATH_FUNC);
      block_path[group.block] = path;
      path_blocks[path]++;
      if (((next_pairs[0] != 0) ? mutes[0] : mutes[1]) != '0)
        muted_blocks[path]++;
      if (path != 0) begin
        if (path != last_path)
          path_change_cycle = block_first_accept[group.block];
        last_path = path;
        if (path == path_target)
          path_allowed = path;
      end
      if (path == PATH_FUNC && block.kind == KIND_DATA) begin
        gen = 0;
        while (!live[gen + 1])
          gen++;
        block_gen[group.block] = gen;
        gen_blocks[gen]++;
        if (gen > gen_committed)
          gen_committed = gen;
        last_data_gen = gen;
        last_func_block_cycle = block_first_accept[group.block];
        last_func_end_cycle = block_last_accept[group.block];
        if (first_gen_cycle[gen] < 0)
          first_gen_cycle[gen] = block_first_accept[group.block];
      end
      if (path == PATH_FUNC && block.kind != KIND_DATA)
        last_func_end_cycle = block_last_accept[group.block];
      if (path == PATH_FUNC && block.kind != KIND_DATA && live == 4)
        map_committed = expects[group.block].map_high;
      expects[group.block].resolved = 1;
    end
  endfunction

  // Chain monitors
  always @(posedge clk_bb) begin
    quad_t actual;
    longint index;
    longint latency;
    group_t group;

    for (int m = 0; m < 4; m++) begin
      if (chain_valid[m] === 1'b1 && chain_ready[m] !== 1'b1)
        chain_drops[m]++;
      case (ready_mode[m])
        1: chain_ready[m] <= ($urandom % 100) >= ready_low_percent;
        2: chain_ready[m] <= 1'b0;
        default: chain_ready[m] <= 1'b1;
      endcase
    end

    if (reset_edge) begin
      reset_edge = 0;
      egress_open = 0;
    end else if (!rst_bb_n) begin
      egress_open = 0;
      if (chain_valid !== 4'b0000 && reset_applied)
        bench_error($sformatf("chain valid %b while rst_bb_n is low", chain_valid));
    end else if (reset_applied && $isunknown(chain_valid)) begin
      bench_error($sformatf("chain valid is unknown (%b)", chain_valid));
    end else if (chain_valid != 4'b0000) begin
      if (chain_valid != 4'b1111)
        bench_error($sformatf("chain valid %b: the four chains must present a group together", chain_valid));
      index = chain_seq - pending_base;
      if (index >= pending.size() || pending[index].filled < 4) begin
        bench_error($sformatf("chain beat with no accepted group behind it (chain 0 %h)", chain_data[0]));
      end else begin
        group = pending[index];
        latency = cycle - 1 - group.accept_last;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        for (int m = 0; m < 4; m++)
          actual[m] = chain_data[m];

        // As at the ingress, a beat starts a block at the egress if it is first or no block is open
        if (chain_first[0] === 1'b1 || !egress_open) begin
          egress_mute[0] = mute_committed;
          egress_mute[1] = mute_next;
          egress_options = (mute_next != mute_committed) ? 2'b11 : 2'b01;
        end
        egress_open = chain_last[0] !== 1'b1;
        if (chain_kind[0] !== chain_kind[1] || chain_kind[0] !== chain_kind[2] || chain_kind[0] !== chain_kind[3] ||
            chain_first[0] !== chain_first[3] || chain_last[0] !== chain_last[3])
          bench_error("chain kind, first or last differ between chains");
        check_group(group, actual, chain_kind[0], chain_first[0], chain_last[0]);
        checked_beats++;
        chain_seq++;
        if (measuring) begin
          if (measure_beats == 0)
            measure_first = cycle;
          measure_last = cycle;
          measure_beats++;
        end
        while (pending.size() > 0 && pending_base < chain_seq) begin
          void'(pending.pop_front());
          pending_base++;
        end
      end
    end
  end

  // A block's mute options: bit 0 for the value in effect when it started at the egress, bit 1 for a write that
  // may have landed before that
  function automatic bit presented(int id);
    return expects.exists(id) && expects[id].started;
  endfunction

  function automatic bit [1:0] mute_options(int id);
    return presented(id) ? expects[id].mute_options : 2'b00;
  endfunction

  function automatic logic [3:0] mute_taken(int id);
    if (!presented(id))
      return 'x;
    return (expects[id].pairs_old != 0) ? expects[id].mute_old : expects[id].mute_new;
  endfunction

  // Training and guard blocks that were presented without skew or gaps must move at one beat per cycle
  function automatic void check_block_rates();
    foreach (blocks[id])
      if (blocks[id].kind != KIND_DATA && blocks[id].skew == '0 && blocks[id].gap_percent == 0 &&
          block_path.exists(id) && block_last_accept[id] - block_first_accept[id] + 1 != longint'(blocks[id].beats))
        bench_error($sformatf("block %0d of %0d training or guard beats took %0d cycles", id, blocks[id].beats,
                              block_last_accept[id] - block_first_accept[id] + 1));
  endfunction

endmodule
