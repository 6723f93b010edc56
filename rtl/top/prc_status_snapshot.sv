// STATUS values from clk_bb to tck
//
// The clk_bb side copies every status value into a held register every 256 cycles, or on request, and toggles a
// flag with the copy. The tck side synchronizes the flag, takes the held register when the flag changes and
// returns the flag as an acknowledge. The clk_bb side takes no new copy until that acknowledge matches its flag,
// so the held register never moves while the tck side reads it, whatever the two clock rates.
module prc_status_snapshot
  import prc_pkg::*;
(
  input  logic         clk_bb,
  input  logic         rst_bb_n,
  input  logic         scan_en,
  input  logic         tck,
  input  logic         tck_rst_n,

  // clk_bb values
  input  logic         request,
  input  logic [3:0]   overrun,
  input  logic [63:0]  drop_counts,
  input  logic [15:0]  fb_errors,
  input  logic [15:0]  set_count,
  input  logic [23:0]  set_cycles,
  input  logic [3:0]   seq_state,

  // tck image
  output logic [135:0] status_word
);

  localparam int HELD_BITS = 128;

  logic                 ack;

  // clk_bb side
  logic                 flag;
  logic                 ack_at_bb;
  logic                 pending;
  logic [7:0]           timer;
  logic                 take;
  logic                 held_clk;
  logic [HELD_BITS-1:0] held;

  // The acknowledge resets to 1 against a flag that resets to 0, so after a clk_bb reset the first copy waits
  // until the tck side has answered the current flag.
  prc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_bb),
    .rst_n    (rst_bb_n),
    .async_in (ack),
    .sync_out (ack_at_bb)
  );

  assign take = pending && (ack_at_bb == flag);

  // A request in the cycle of a take stays pending for a copy of its own. That take loads the fields from before
  // the edge at which a STATUS_CLEAR reaches them, so it would not show the clear.
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      flag <= 1'b0;
      pending <= 1'b0;
      timer <= '0;
    end else begin
      timer <= timer + 8'd1;
      if (take) begin
        flag <= ~flag;
        pending <= request;
      end else if (request || timer == 8'hFF) begin
        pending <= 1'b1;
      end
    end
  end

  prc_clock_gate u_held_gate (
    .clk       (clk_bb),
    .enable    (take | ~rst_bb_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_bb_n) begin
      held <= '0;
    end else begin
      held <= {drop_counts, set_cycles, set_count, fb_errors, overrun, seq_state};
    end
  end

  // tck side
  logic                 flag_at_tck;
  logic                 copy;
  logic                 image_clk;
  logic [HELD_BITS-1:0] image;

  prc_sync #(
    .WIDTH (1)
  ) u_flag_sync (
    .clk      (tck),
    .rst_n    (tck_rst_n),
    .async_in (flag),
    .sync_out (flag_at_tck)
  );

  assign copy = (flag_at_tck != ack);

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= flag_at_tck;
    end
  end

  prc_clock_gate u_image_gate (
    .clk       (tck),
    .enable    (copy | ~tck_rst_n),
    .scan_en   (scan_en),
    .gated_clk (image_clk)
  );

  // The held register has been still since the flag toggled and stays still until the acknowledge is seen on the
  // clk_bb side, so this multi-bit path needs only a max delay constraint of one tck period.
  always_ff @(posedge image_clk) begin
    if (!tck_rst_n) begin
      image <= '0;
    end else begin
      image <= held;
    end
  end

  assign status_word = {image, 4'(LATENCY), 4'(LANES)};

endmodule
