// halimede-prc top level
//
// Four streams enter on the west edge, are joined, and go either through the corner turn into the four
// partitions or down the pass-through line; the gather clamps and reorders the partitions' results into four
// chains that leave on the east edge, all at a fixed latency. The feedback port fills the CSI store, from which
// the ZF engine computes each group's precoder and writes it into the shadow bank of every partition. The power
// sequencer isolates and switches the partitions' domain, and the TAP runs memory BIST and reads status.
module halimede_prc
  import prc_pkg::*;
(
  input  logic                 clk_bb,
  input  logic                 rst_bb_n,
  input  logic                 clk_fb,
  input  logic                 rst_fb_n,

  // streams
  input  logic [BEAT_BITS-1:0] stream0_data,
  input  logic                 stream0_valid,
  input  logic                 stream0_first,
  input  logic                 stream0_last,
  input  logic [1:0]           stream0_kind,
  output logic                 stream0_ready,
  input  logic [BEAT_BITS-1:0] stream1_data,
  input  logic                 stream1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 stream1_first,
  input  logic                 stream1_last,
  input  logic [1:0]           stream1_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 stream1_ready,
  input  logic [BEAT_BITS-1:0] stream2_data,
  input  logic                 stream2_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 stream2_first,
  input  logic                 stream2_last,
  input  logic [1:0]           stream2_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 stream2_ready,
  input  logic [BEAT_BITS-1:0] stream3_data,
  input  logic                 stream3_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 stream3_first,
  input  logic                 stream3_last,
  input  logic [1:0]           stream3_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 stream3_ready,

  // chains
  output logic [BEAT_BITS-1:0] chain0_data,
  output logic                 chain0_valid,
  output logic                 chain0_first,
  output logic                 chain0_last,
  output logic [1:0]           chain0_kind,
  input  logic                 chain0_ready,
  output logic [BEAT_BITS-1:0] chain1_data,
  output logic                 chain1_valid,
  output logic                 chain1_first,
  output logic                 chain1_last,
  output logic [1:0]           chain1_kind,
  input  logic                 chain1_ready,
  output logic [BEAT_BITS-1:0] chain2_data,
  output logic                 chain2_valid,
  output logic                 chain2_first,
  output logic                 chain2_last,
  output logic [1:0]           chain2_kind,
  input  logic                 chain2_ready,
  output logic [BEAT_BITS-1:0] chain3_data,
  output logic                 chain3_valid,
  output logic                 chain3_first,
  output logic                 chain3_last,
  output logic [1:0]           chain3_kind,
  input  logic                 chain3_ready,

  // feedback
  input  logic [31:0]          fb_data,
  input  logic                 fb_valid,
  input  logic                 fb_last,
  output logic                 fb_ready,

  // TAP
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,

  // power handshake
  input  logic                 pwr_sleep,
  input  logic                 pwr_good,
  input  logic                 pwr_off_ack,
  output logic                 pwr_off_req,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Resets
  logic rst_bb_sync_n;
  logic rst_fb_sync_n;

  prc_reset_sync u_rst_bb_sync (
    .clk         (clk_bb),
    .rst_async_n (rst_bb_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_bb_sync_n)
  );

  prc_reset_sync u_rst_fb_sync (
    .clk         (clk_fb),
    .rst_async_n (rst_fb_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_fb_sync_n)
  );

  // Reset copies
  // Every clk_bb unit takes the synchronized reset through a copy register of its own, one per partition band
  // where a unit spans them, so that no single net carries it to all of the top's flops. All copies are one
  // flop deep, so these units enter and leave reset on the same edge, one after the synchronizer. In test mode
  // the copies pass the pin's reset on at the next edge.
  //
  // The registers that decide what the ports do in reset stay on the synchronizer: the ingress's stream ready,
  // the gather's egress (chain beats), the power sequencer (pwr_off_req) and the feedback FIFO's read side, whose
  // cross-reset handshake must start with the pin. Each of them leaves reset an edge before the copies, and none
  // can hand anything to a unit behind a copy before that unit has released. The rest of the ingress is behind a
  // copy, because stream ready is a plain register and still admits a beat at the first edge of a reset.
  logic       ingress_rst_n;
  logic [3:0] corner_rst_n;
  logic [3:0] return_rst_n;
  logic       line_rst_n;
  logic       parser_rst_n;
  logic       engine_rst_n;
  logic       bank_rst_n;
  logic       mbist_rst_n;
  logic       status_rst_n;

  always_ff @(posedge clk_bb) begin
    ingress_rst_n <= rst_bb_sync_n;
    corner_rst_n <= {4{rst_bb_sync_n}};
    return_rst_n <= {4{rst_bb_sync_n}};
    line_rst_n <= rst_bb_sync_n;
    parser_rst_n <= rst_bb_sync_n;
    engine_rst_n <= rst_bb_sync_n;
    bank_rst_n <= rst_bb_sync_n;
    mbist_rst_n <= rst_bb_sync_n;
    status_rst_n <= rst_bb_sync_n;
  end

  // Stream ingress
  logic [3:0][BEAT_BITS-1:0] stream_data;
  logic [3:0]                stream_valid;
  logic [3:0]                stream_ready;
  logic                      route_pass;
  logic                      seq_bypass;
  logic                      mbist_route;
  logic [7:0]                spatial_map;
  logic [3:0]                chain_mute;
  logic                      block_open;
  logic                      active_bank;
  logic                      set_ready;
  logic                      swap;
  logic                      beat_valid;
  logic [3:0][BEAT_BITS-1:0] beat_data;
  logic                      beat_first;
  logic                      beat_last;
  logic [1:0]                beat_kind;
  logic                      beat_path;
  logic [7:0]                beat_group;
  logic                      beat_bank;
  logic [7:0]                beat_map;

  assign stream_data = {stream3_data, stream2_data, stream1_data, stream0_data};
  assign stream_valid = {stream3_valid, stream2_valid, stream1_valid, stream0_valid};
  assign stream0_ready = stream_ready[0];
  assign stream1_ready = stream_ready[1];
  assign stream2_ready = stream_ready[2];
  assign stream3_ready = stream_ready[3];
  assign route_pass = seq_bypass | mbist_route;

  prc_ingress u_ingress (
    .clk          (clk_bb),
    .rst_n        (ingress_rst_n),
    .ready_rst_n  (rst_bb_sync_n),
    .scan_en      (scan_en),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .lead_first   (stream0_first),
    .lead_last    (stream0_last),
    .lead_kind    (stream0_kind),
    .stream_ready (stream_ready),
    .bypass       (route_pass),
    .spatial_map  (spatial_map),
    .block_open   (block_open),
    .active_bank  (active_bank),
    .set_ready    (set_ready),
    .swap         (swap),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_kind    (beat_kind),
    .beat_path    (beat_path),
    .beat_group   (beat_group),
    .beat_bank    (beat_bank),
    .beat_map     (beat_map)
  );

  // Corner turn and partition inputs
  logic                       coef_valid;
  logic                       coef_bank;
  logic [7:0]                 coef_addr;
  logic [1:0]                 coef_slice;
  logic [SLICE_BITS-1:0]      coef_data;
  logic                       bist_start;
  logic                       seq_part_rst_n;
  logic [3:0]                 part_in_valid;
  logic [3:0][7:0]            part_in_group;
  logic [3:0]                 part_in_bank;
  logic [3:0][BEAT_BITS-1:0]  part_in_data;
  logic [3:0]                 part_coef_valid;
  logic [3:0]                 part_coef_bank;
  logic [3:0][7:0]            part_coef_addr;
  logic [3:0][1:0]            part_coef_slice;
  logic [3:0][SLICE_BITS-1:0] part_coef_data;
  logic [3:0]                 part_bist_start;
  logic [3:0]                 part_rst_n;

  prc_corner_turn u_corner_turn (
    .clk             (clk_bb),
    .rst_n           (corner_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_path       (beat_path),
    .beat_group      (beat_group),
    .beat_bank       (beat_bank),
    .beat_data       (beat_data),
    .coef_valid      (coef_valid),
    .coef_bank       (coef_bank),
    .coef_addr       (coef_addr),
    .coef_slice      (coef_slice),
    .coef_data       (coef_data),
    .bist_start      (bist_start),
    .sequencer_rst_n (seq_part_rst_n),
    .part_in_valid   (part_in_valid),
    .part_in_group   (part_in_group),
    .part_in_bank    (part_in_bank),
    .part_in_data    (part_in_data),
    .part_coef_valid (part_coef_valid),
    .part_coef_bank  (part_coef_bank),
    .part_coef_addr  (part_coef_addr),
    .part_coef_slice (part_coef_slice),
    .part_coef_data  (part_coef_data),
    .part_bist_start (part_bist_start),
    .part_rst_n      (part_rst_n)
  );

  // Pass-through line
  logic                      line_valid;
  logic                      line_first;
  logic                      line_last;
  logic [1:0]                line_kind;
  logic                      line_path;
  logic [3:0][BEAT_BITS-1:0] line_data;

  prc_passthrough u_passthrough (
    .clk        (clk_bb),
    .rst_n      (line_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_kind  (beat_kind),
    .beat_path  (beat_path),
    .beat_map   (beat_map),
    .beat_data  (beat_data),
    .line_valid (line_valid),
    .line_first (line_first),
    .line_last  (line_last),
    .line_kind  (line_kind),
    .line_path  (line_path),
    .line_data  (line_data)
  );

  // Partitions
  logic [3:0]                part_out_valid;
  logic [3:0][BEAT_BITS-1:0] part_out_data;
  logic [3:0]                part_bist_done;
  logic [3:0]                part_bist_fail;
  logic [3:0][3:0]           part_scan_out;

  prc_partition u_part0 (
    .clk_bb     (clk_bb),
    .rst_n      (part_rst_n[0]),
    .in_valid   (part_in_valid[0]),
    .in_group   (part_in_group[0]),
    .in_bank    (part_in_bank[0]),
    .in_data    (part_in_data[0]),
    .out_valid  (part_out_valid[0]),
    .out_data   (part_out_data[0]),
    .coef_valid (part_coef_valid[0]),
    .coef_bank  (part_coef_bank[0]),
    .coef_addr  (part_coef_addr[0]),
    .coef_slice (part_coef_slice[0]),
    .coef_data  (part_coef_data[0]),
    .bist_start (part_bist_start[0]),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (part_scan_out[0])
  );

  prc_partition u_part1 (
    .clk_bb     (clk_bb),
    .rst_n      (part_rst_n[1]),
    .in_valid   (part_in_valid[1]),
    .in_group   (part_in_group[1]),
    .in_bank    (part_in_bank[1]),
    .in_data    (part_in_data[1]),
    .out_valid  (part_out_valid[1]),
    .out_data   (part_out_data[1]),
    .coef_valid (part_coef_valid[1]),
    .coef_bank  (part_coef_bank[1]),
    .coef_addr  (part_coef_addr[1]),
    .coef_slice (part_coef_slice[1]),
    .coef_data  (part_coef_data[1]),
    .bist_start (part_bist_start[1]),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (part_scan_out[1])
  );

  prc_partition u_part2 (
    .clk_bb     (clk_bb),
    .rst_n      (part_rst_n[2]),
    .in_valid   (part_in_valid[2]),
    .in_group   (part_in_group[2]),
    .in_bank    (part_in_bank[2]),
    .in_data    (part_in_data[2]),
    .out_valid  (part_out_valid[2]),
    .out_data   (part_out_data[2]),
    .coef_valid (part_coef_valid[2]),
    .coef_bank  (part_coef_bank[2]),
    .coef_addr  (part_coef_addr[2]),
    .coef_slice (part_coef_slice[2]),
    .coef_data  (part_coef_data[2]),
    .bist_start (part_bist_start[2]),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (part_scan_out[2])
  );

  prc_partition u_part3 (
    .clk_bb     (clk_bb),
    .rst_n      (part_rst_n[3]),
    .in_valid   (part_in_valid[3]),
    .in_group   (part_in_group[3]),
    .in_bank    (part_in_bank[3]),
    .in_data    (part_in_data[3]),
    .out_valid  (part_out_valid[3]),
    .out_data   (part_out_data[3]),
    .coef_valid (part_coef_valid[3]),
    .coef_bank  (part_coef_bank[3]),
    .coef_addr  (part_coef_addr[3]),
    .coef_slice (part_coef_slice[3]),
    .coef_data  (part_coef_data[3]),
    .bist_start (part_bist_start[3]),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (part_scan_out[3])
  );

  // Gather and chain egress
  logic                      iso_n;
  logic                      status_clear;
  logic [3:0][BEAT_BITS-1:0] chain_data;
  logic [3:0]                chain_valid;
  logic [3:0]                chain_first;
  logic [3:0]                chain_last;
  logic [3:0][1:0]           chain_kind;
  logic [3:0]                chain_ready;
  logic [3:0][15:0]          drop_count;
  logic [3:0]                overrun;
  logic [3:0]                bist_done;
  logic [3:0]                bist_fail;

  assign chain_ready = {chain3_ready, chain2_ready, chain1_ready, chain0_ready};

  prc_gather u_gather (
    .clk            (clk_bb),
    .rst_n          (rst_bb_sync_n),
    .return_rst_n   (return_rst_n),
    .scan_en        (scan_en),
    .iso_n          (iso_n),
    .part_out_valid (part_out_valid),
    .part_out_data  (part_out_data),
    .part_bist_done (part_bist_done),
    .part_bist_fail (part_bist_fail),
    .part_scan_out  (part_scan_out),
    .line_valid     (line_valid),
    .line_first     (line_first),
    .line_last      (line_last),
    .line_kind      (line_kind),
    .line_path      (line_path),
    .line_data      (line_data),
    .chain_data     (chain_data),
    .chain_valid    (chain_valid),
    .chain_first    (chain_first),
    .chain_last     (chain_last),
    .chain_kind     (chain_kind),
    .chain_ready    (chain_ready),
    .chain_mute     (chain_mute),
    .status_clear   (status_clear),
    .drop_count     (drop_count),
    .overrun        (overrun),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_out       (scan_out)
  );

  assign chain0_data = chain_data[0];
  assign chain0_valid = chain_valid[0];
  assign chain0_first = chain_first[0];
  assign chain0_last = chain_last[0];
  assign chain0_kind = chain_kind[0];
  assign chain1_data = chain_data[1];
  assign chain1_valid = chain_valid[1];
  assign chain1_first = chain_first[1];
  assign chain1_last = chain_last[1];
  assign chain1_kind = chain_kind[1];
  assign chain2_data = chain_data[2];
  assign chain2_valid = chain_valid[2];
  assign chain2_first = chain_first[2];
  assign chain2_last = chain_last[2];
  assign chain2_kind = chain_kind[2];
  assign chain3_data = chain_data[3];
  assign chain3_valid = chain_valid[3];
  assign chain3_first = chain_first[3];
  assign chain3_last = chain_last[3];
  assign chain3_kind = chain_kind[3];

  // Feedback front end and FIFO
  logic        fifo_wr_valid;
  logic [32:0] fifo_wr_data;
  logic        fifo_wr_space;
  logic        fifo_wr_in_reset;
  logic        fifo_rd_valid;
  logic [32:0] fifo_rd_data;
  logic        fifo_rd_ready;
  logic        fifo_rd_in_reset;

  prc_fb_frontend u_fb_frontend (
    .clk_fb           (clk_fb),
    .rst_fb_n         (rst_fb_sync_n),
    .fb_data          (fb_data),
    .fb_valid         (fb_valid),
    .fb_last          (fb_last),
    .fb_ready         (fb_ready),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_data     (fifo_wr_data),
    .fifo_wr_space    (fifo_wr_space),
    .fifo_wr_in_reset (fifo_wr_in_reset)
  );

  prc_async_fifo u_fb_fifo (
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_clk       (clk_fb),
    .wr_rst_n     (rst_fb_sync_n),
    .wr_rst_pin_n (rst_fb_n),
    .wr_valid     (fifo_wr_valid),
    .wr_data      (fifo_wr_data),
    .wr_space     (fifo_wr_space),
    .wr_in_reset  (fifo_wr_in_reset),
    .rd_clk       (clk_bb),
    .rd_rst_n     (rst_bb_sync_n),
    .rd_rst_pin_n (rst_bb_n),
    .rd_valid     (fifo_rd_valid),
    .rd_data      (fifo_rd_data),
    .rd_ready     (fifo_rd_ready),
    .rd_in_reset  (fifo_rd_in_reset)
  );

  // Feedback parser
  logic         csi_wr_valid;
  logic [7:0]   csi_wr_group;
  logic [511:0] csi_wr_data;
  logic [23:0]  alpha;
  logic [3:0]   out_shift;
  logic         compute_start;
  logic [15:0]  fb_errors;

  prc_fb_parser u_fb_parser (
    .clk_bb           (clk_bb),
    .rst_bb_n         (parser_rst_n),
    .scan_en          (scan_en),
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
    .chain_mute       (chain_mute),
    .status_clear     (status_clear),
    .compute_start    (compute_start),
    .fb_errors        (fb_errors)
  );

  // CSI store, ZF engine and bank control
  logic         csi_rd_req;
  logic [7:0]   csi_rd_addr;
  logic         csi_rd_grant;
  logic [511:0] csi_rd_data;
  logic         csi_bist_mode;
  logic         csi_bist_ce;
  logic         csi_bist_we;
  logic [7:0]   csi_bist_addr;
  logic [255:0] csi_bist_wdata;
  logic         reload_req;
  logic         reload_done;
  logic         set_start;
  logic         set_reload;
  logic         set_done;
  logic         guard_busy;
  logic         shadow_bank;
  logic [23:0]  set_cycles;
  logic [15:0]  set_count;

  prc_csi_store u_csi_store (
    .clk        (clk_bb),
    .wr_valid   (csi_wr_valid),
    .wr_addr    (csi_wr_group),
    .wr_data    (csi_wr_data),
    .rd_req     (csi_rd_req),
    .rd_addr    (csi_rd_addr),
    .rd_grant   (csi_rd_grant),
    .rd_data    (csi_rd_data),
    .bist_mode  (csi_bist_mode),
    .bist_ce    (csi_bist_ce),
    .bist_we    (csi_bist_we),
    .bist_addr  (csi_bist_addr),
    .bist_wdata (csi_bist_wdata)
  );

  prc_zf_engine u_zf_engine (
    .clk           (clk_bb),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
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
    /* verilator lint_off PINCONNECTEMPTY */
    .busy          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .set_cycles    (set_cycles),
    .set_count     (set_count)
  );

  // A coefficient word passes the corner turn's relay and pin registers and the partition's input register before
  // the SRAM pins.
  prc_bank_ctrl #(
    .COEF_STAGES (3)
  ) u_bank_ctrl (
    .clk         (clk_bb),
    .rst_n       (bank_rst_n),
    .set_start   (set_start),
    .set_reload  (set_reload),
    .set_done    (set_done),
    .data_first  (swap),
    .active_bank (active_bank),
    .shadow_bank (shadow_bank),
    .set_ready   (set_ready),
    .guard_busy  (guard_busy),
    .reload_done (reload_done)
  );

  // Power sequencer
  logic [3:0] seq_state;

  prc_power_seq u_power_seq (
    .clk_bb      (clk_bb),
    .rst_bb_n    (rst_bb_sync_n),
    .test_mode   (test_mode),
    .pwr_sleep   (pwr_sleep),
    .pwr_good    (pwr_good),
    .pwr_off_ack (pwr_off_ack),
    .pwr_off_req (pwr_off_req),
    .block_open  (block_open),
    .bypass      (seq_bypass),
    .iso_n       (iso_n),
    .part_rst_n  (seq_part_rst_n),
    .reload_req  (reload_req),
    .reload_done (reload_done),
    .seq_state   (seq_state)
  );

  // TAP, memory BIST and status
  logic         tck_rst_n;
  logic [135:0] status_word;
  logic         mbist_run;
  logic [4:0]   mbist_done;
  logic [4:0]   mbist_fail;

  prc_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tck_rst_n   (tck_rst_n),
    .status_word (status_word),
    .mbist_run   (mbist_run),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  prc_mbist_ctrl u_mbist (
    .clk_bb          (clk_bb),
    .rst_bb_n        (mbist_rst_n),
    .scan_en         (scan_en),
    .tck             (tck),
    .tck_rst_n       (tck_rst_n),
    .mbist_run       (mbist_run),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .power_on        (seq_state == 4'd0),
    .block_open      (block_open),
    .mbist_route     (mbist_route),
    .part_bist_start (bist_start),
    .part_bist_done  (bist_done),
    .part_bist_fail  (bist_fail),
    .csi_bist_mode   (csi_bist_mode),
    .csi_bist_ce     (csi_bist_ce),
    .csi_bist_we     (csi_bist_we),
    .csi_bist_addr   (csi_bist_addr),
    .csi_bist_wdata  (csi_bist_wdata),
    .csi_rd_data     (csi_rd_data)
  );

  // STATUS copy request
  // The parser and the gather each register the clear pulse once more before it clears their fields. The copy
  // request is registered once too, so the copy taken for a STATUS_CLEAR is loaded after the clear.
  logic status_request;

  always_ff @(posedge clk_bb) begin
    if (!status_rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= status_clear;
    end
  end

  prc_status_snapshot u_status (
    .clk_bb      (clk_bb),
    .rst_bb_n    (status_rst_n),
    .scan_en     (scan_en),
    .tck         (tck),
    .tck_rst_n   (tck_rst_n),
    .request     (status_request),
    .overrun     (overrun),
    .drop_counts (drop_count),
    .fb_errors   (fb_errors),
    .set_count   (set_count),
    .set_cycles  (set_cycles),
    .seq_state   (seq_state),
    .status_word (status_word)
  );

endmodule
