// Feedback port on clk_fb
//
// Words pass straight into the FIFO, with fb_last as the entry's top bit. fb_ready is a multiplexer of flops, so
// it changes only at clk_fb edges and the sender and the front end always agree on which words were accepted.
// The packet-open flag follows exactly those words, including one accepted at the first edge of a FIFO reset,
// which is lost with the reset. When the FIFO is reset while a packet is open, the rest of that packet is still
// accepted on the port but dropped, up to and including its fb_last word, so the parser never sees the tail of a
// packet whose head was lost.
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
  input  logic        fifo_wr_space,
  input  logic        fifo_wr_in_reset
);

  logic packet_open;
  logic discard;
  logic discard_ready;
  logic accept;
  logic open_after;

  // fb_ready is never gated with the FIFO's reset, which asserts between edges. It falls at the first edge at
  // which a flop sees the reset, so a word accepted at that edge is lost and counted by the tracker below.
  assign fb_ready = discard ? discard_ready : fifo_wr_space;
  assign accept = fb_valid & fb_ready;
  assign open_after = accept ? ~fb_last : packet_open;

  assign fifo_wr_valid = accept & ~discard;
  assign fifo_wr_data = {fb_last, fb_data};

  // Ready while discarding
  always_ff @(posedge clk_fb) begin
    discard_ready <= ~fifo_wr_in_reset;
  end

  // Packet tracking
  always_ff @(posedge clk_fb) begin
    if (!rst_fb_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      packet_open <= open_after;
      if (accept && fb_last) begin
        discard <= 1'b0;
      end else if (fifo_wr_in_reset && open_after) begin
        discard <= 1'b1;
      end
    end
  end

endmodule
