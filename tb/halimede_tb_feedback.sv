// Feedback packet driver on clk_fb
`timescale 1ns/1ps
module halimede_tb_feedback
  import halimede_tb_pkg::*;
(
  input  logic        clk_fb,
  input  logic        rst_fb_n,
  input  logic        rst_bb_n,
  input  longint      bb_cycle,
  output logic [31:0] fb_data,
  output logic        fb_valid,
  output logic        fb_last,
  input  logic        fb_ready
);

  logic [31:0] words [$];
  bit          lasts [$];
  int          tickets [$];

  int          next_ticket;
  int          retired;
  bit          ticket_dropped [int];
  longint      ticket_cycle [int];
  int          gap_percent;
  int          gap;
  bit          reset_applied;
  bit          sender_reset;
  bit          in_packet;
  bit          port_held;
  int          ready_wait;

  initial begin
    fb_data = '0;
    fb_valid = 1'b0;
    fb_last = 1'b0;
    next_ticket = 0;
    retired = 0;
    gap_percent = 0;
    gap = 0;
    reset_applied = 0;
    sender_reset = 0;
    in_packet = 0;
    port_held = 0;
    ready_wait = 0;
  end

  // Packets: a ticket is retired once its last word is accepted or the sender drops it
  function automatic int send(logic [31:0] packet [$]);
    for (int i = 0; i < packet.size(); i++) begin
      words.push_back(packet[i]);
      lasts.push_back(i == packet.size() - 1);
      tickets.push_back(next_ticket);
    end
    next_ticket++;
    return next_ticket - 1;
  endfunction

  function automatic int send_config(logic [7:0] address, logic [31:0] value);
    logic [31:0] packet [$];
    packet.push_back({4'h2, 12'h000, address, 8'h00});
    packet.push_back(value);
    return send(packet);
  endfunction

  function automatic int send_compute();
    logic [31:0] packet [$];
    packet.push_back({4'h3, 28'h0});
    return send(packet);
  endfunction

  function automatic int send_csi(int group, csi_t record);
    logic [31:0] packet [$];
    packet.push_back({4'h1, 20'h0, 8'(group)});
    for (int i = 0; i < 16; i++)
      packet.push_back(record[32 * i +: 32]);
    return send(packet);
  endfunction

  task automatic wait_ticket(int ticket);
    while (retired <= ticket)
      @(posedge clk_fb);
  endtask

  function automatic void retire_front();
    int ticket;
    ticket = tickets[0];
    if (lasts[0]) begin
      retired = ticket + 1;
      ticket_cycle[ticket] = bb_cycle;
    end
    void'(words.pop_front());
    void'(lasts.pop_front());
    void'(tickets.pop_front());
  endfunction

  // A reset of the sender (rst_fb_n) drops the packet it has started; packets not yet started wait.
  always @(negedge rst_fb_n)
    sender_reset = 1;

  always @(posedge clk_fb) begin
    if (sender_reset && in_packet) begin
      while (words.size() > 0 && !lasts[0])
        retire_front();
      if (words.size() > 0) begin
        ticket_dropped[tickets[0]] = 1;
        retire_front();
      end
      in_packet = 0;
    end
    sender_reset = 0;

    if (fb_valid && fb_ready === 1'b1) begin
      if (!rst_fb_n || !rst_bb_n) begin
        bench_error($sformatf("fb_ready accepted word %h while a feedback reset is low", fb_data));
      end else if (words.size() > 0) begin
        in_packet = !lasts[0];
        retire_front();
        if (gap_percent != 0 && ($urandom % 100) < gap_percent)
          gap = 1 + $urandom % 4;
      end
    end
    if (reset_applied && rst_fb_n && rst_bb_n && $isunknown(fb_ready))
      bench_error("fb_ready is unknown");

    // fb_ready comes back within 8 clk_fb cycles of the resets and otherwise only MBIST holds it low
    if (!rst_fb_n || !rst_bb_n || !fb_valid || fb_ready === 1'b1 || port_held)
      ready_wait = 0;
    else if (++ready_wait == 9)
      bench_error("fb_ready stayed 0 for 9 clk_fb cycles with a word waiting");

    if (gap > 0) begin
      gap--;
      fb_valid <= 1'b0;
    end else if (words.size() > 0) begin
      fb_valid <= 1'b1;
      fb_data <= words[0];
      fb_last <= lasts[0];
    end else begin
      fb_valid <= 1'b0;
      fb_last <= 1'b0;
    end
  end

endmodule
