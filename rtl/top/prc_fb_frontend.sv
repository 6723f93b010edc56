// Feedback port on clk_fb
//
// Words pass straight into the FIFO, with fb_last as the entry's top bit. The packet-open flag follows the words
// accepted on the port and is cleared only by rst_fb_n. When the FIFO is reset from the clk_bb side while a
// packet is open, the rest of that packet is still accepted on the port but dropped, up to and including its
// fb_last word, so the parser never sees the tail of a packet whose head was lost.
module prc_fb_frontend (
  input  logic        clk_fb,
  input  logic        rst_fb_n,

  // feedback port
  input  logic [31:0] fb_data,
  input  logic        fb_valid,
  input  logic        fb_last,
  output logic        fb_ready,

  // FIFO write side
  output logic        fifo_wr_valid,
  output logic [32:0] fifo_wr_data,
  input  logic        fifo_wr_ready,
  input  logic        fifo_wr_in_reset
);

  logic packet_open;
  logic discard;
  logic accept;

  // fb_ready is a gate of flops and of the synchronized reset, never of an input, so it falls in the first
  // cycle of either reset and its port timing is set by the flops alone.
  assign fb_ready = discard ? ~fifo_wr_in_reset : fifo_wr_ready;
  assign accept = fb_valid & fb_ready;

  assign fifo_wr_valid = fb_valid & ~discard;
  assign fifo_wr_data = {fb_last, fb_data};

  // Packet tracking
  always_ff @(posedge clk_fb) begin
    if (!rst_fb_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else if (fifo_wr_in_reset) begin
      if (packet_open) begin
        discard <= 1'b1;
      end
    end else if (accept) begin
      packet_open <= ~fb_last;
      if (fb_last) begin
        discard <= 1'b0;
      end
    end
  end

endmodule
