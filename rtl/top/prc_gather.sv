// Partition outputs, reorder and chain egress
//
// Every partition output bit passes through its own clamp, straight from the pin, and only the clamped value
// reaches a top register (edge LATENCY-1 for the results). The egress register (edge LATENCY) takes its control
// from the pass-through line and its data from the line or, for functional beats, from the return registers,
// where chain m's bin 4n+p is partition p's y[m]. A beat is always presented on time, and one presented while
// its chain is not ready is counted as dropped. A muted chain presents zeros in every data bit of a whole block:
// its CHAIN_MUTE bit is read with the block's first beat, as the egress register loads it, and held to the
// block's last beat.
module prc_gather
  import prc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                return_rst_n,
  input  logic                      scan_en,
  input  logic                      iso_n,

  // partition output pins
  input  logic [3:0]                part_out_valid,
  input  logic [3:0][BEAT_BITS-1:0] part_out_data,
  input  logic [3:0]                part_bist_done,
  input  logic [3:0]                part_bist_fail,
  input  logic [3:0][3:0]           part_scan_out,

  // last stage of the pass-through line
  input  logic                      line_valid,
  input  logic                      line_first,
  input  logic                      line_last,
  input  logic [1:0]                line_kind,
  input  logic                      line_path,
  input  logic [3:0][BEAT_BITS-1:0] line_data,

  // chains
  output logic [3:0][BEAT_BITS-1:0] chain_data,
  output logic [3:0]                chain_valid,
  output logic [3:0]                chain_first,
  output logic [3:0]                chain_last,
  output logic [3:0][1:0]           chain_kind,
  input  logic [3:0]                chain_ready,
  input  logic [3:0]                chain_mute,

  // status, BIST and scan
  input  logic                      status_clear,
  output logic [3:0][15:0]          drop_count,
  output logic [3:0]                overrun,
  output logic [3:0]                bist_done,
  output logic [3:0]                bist_fail,
  output logic [15:0]               scan_out
);

  logic [3:0][BEAT_BITS-1:0] result;

  for (genvar p = 0; p < 4; p++) begin : part
    logic                 valid_clamped;
    logic [BEAT_BITS-1:0] data_clamped;
    logic                 done_clamped;
    logic                 fail_clamped;
    logic                 result_clk;
    logic [BEAT_BITS-1:0] result_q;
    logic                 done_q;
    logic                 fail_q;

    // Clamps
    prc_clamp u_clamp_valid (
      .data    (part_out_valid[p]),
      .iso_n   (iso_n),
      .clamped (valid_clamped)
    );

    for (genvar i = 0; i < BEAT_BITS; i++) begin : data_bit
      prc_clamp u_clamp (
        .data    (part_out_data[p][i]),
        .iso_n   (iso_n),
        .clamped (data_clamped[i])
      );
    end

    prc_clamp u_clamp_done (
      .data    (part_bist_done[p]),
      .iso_n   (iso_n),
      .clamped (done_clamped)
    );

    prc_clamp u_clamp_fail (
      .data    (part_bist_fail[p]),
      .iso_n   (iso_n),
      .clamped (fail_clamped)
    );

    for (genvar c = 0; c < 4; c++) begin : scan_bit
      prc_clamp u_clamp (
        .data    (part_scan_out[p][c]),
        .iso_n   (iso_n),
        .clamped (scan_out[4*p+c])
      );
    end

    // Return registers. They are reset, so no top flop starts unknown while a partition is off, and they load
    // only on a valid result.
    prc_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (valid_clamped | ~return_rst_n[p]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!return_rst_n[p]) begin
        result_q <= '0;
      end else begin
        result_q <= data_clamped;
      end
    end

    always_ff @(posedge clk) begin
      if (!return_rst_n[p]) begin
        done_q <= 1'b0;
        fail_q <= 1'b0;
      end else begin
        done_q <= done_clamped;
        fail_q <= fail_clamped;
      end
    end

    assign result[p] = result_q;
    assign bist_done[p] = done_q;
    assign bist_fail[p] = fail_q;
  end

  // Egress
  logic clear_q;

  // Block framing as the egress sees it, as the ingress does: a beat starts a block if it is a first beat or no
  // block is open.
  logic open_q;
  logic start;

  assign start = line_first | ~open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (line_valid) begin
      open_q <= ~line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= status_clear;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : chain
    logic [BEAT_BITS-1:0] reorder;
    logic                 egress_clk;
    logic [BEAT_BITS-1:0] data_q;
    logic                 valid_q;
    logic                 first_q;
    logic                 last_q;
    logic [1:0]           kind_q;
    logic                 drop_q;
    logic [15:0]          count_q;
    logic                 overrun_q;
    logic                 mute_q;
    logic                 mute;

    // Mute of the block: CHAIN_MUTE[m] at its first beat, held to its last
    assign mute = start ? chain_mute[m] : mute_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mute_q <= 1'b0;
      end else if (line_valid) begin
        mute_q <= mute;
      end
    end

    // Bin 4n+p from partition p
    for (genvar p = 0; p < 4; p++) begin : bin
      assign reorder[BIN_BITS*p +: BIN_BITS] = result[p][BIN_BITS*m +: BIN_BITS];
    end

    prc_clock_gate u_egress_gate (
      .clk       (clk),
      .enable    (line_valid | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (egress_clk)
    );

    always_ff @(posedge egress_clk) begin
      if (!rst_n || mute) begin
        data_q <= '0;
      end else if (line_path) begin
        data_q <= line_data[m];
      end else begin
        data_q <= reorder;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q <= 1'b0;
        kind_q <= KIND_DATA;
      end else begin
        valid_q <= line_valid;
        first_q <= line_first;
        last_q <= line_last;
        kind_q <= line_kind;
      end
    end

    // Drops are registered before counting, and the clear with them, so a drop in the clear's own cycle is
    // counted after the clear.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_q <= 1'b0;
        count_q <= '0;
        overrun_q <= 1'b0;
      end else begin
        drop_q <= valid_q & ~chain_ready[m];
        if (clear_q) begin
          count_q <= {15'd0, drop_q};
          overrun_q <= drop_q;
        end else if (drop_q) begin
          overrun_q <= 1'b1;
          if (count_q != 16'hFFFF) begin
            count_q <= count_q + 16'd1;
          end
        end
      end
    end

    assign chain_data[m] = data_q;
    assign chain_valid[m] = valid_q;
    assign chain_first[m] = first_q;
    assign chain_last[m] = last_q;
    assign chain_kind[m] = kind_q;
    assign drop_count[m] = count_q;
    assign overrun[m] = overrun_q;
  end

endmodule
