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
  real         ready_lead_ns;
  logic        ready_early;
  bit          ready_early_fresh;
  realtime     fb_rise;
  realtime     fb_period;
  bit          reset_fell;
  bit          reset_before;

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
    ready_lead_ns = 0.0;
    ready_early = 1'b0;
    ready_early_fresh = 0;
    fb_rise = 0;
    fb_period = 0;
    reset_fell = 0;
    reset_before = 0;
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

  function automatic void drop_packet();
    while (words.size() > 0 && !lasts[0])
      retire_front();
    if (words.size() > 0) begin
      ticket_dropped[tickets[0]] = 1;
      retire_front();
    end
  endfunction

  // fb_ready is a register output, so it may change only at a rising edge of clk_fb
  always @(posedge clk_fb) begin
    if (fb_rise > 0)
      fb_period = $realtime - fb_rise;
    fb_rise = $realtime;
  end

  always @(fb_ready)
    if (reset_applied && $realtime != fb_rise)
      bench_error($sformatf("fb_ready changed to %b %0.3f ns after a rising edge of clk_fb", fb_ready,
                            $realtime - fb_rise));

  // With ready_lead_ns set, the sender decides at each edge from fb_ready as it read it that long before
  always @(posedge clk_fb) begin
    if (ready_lead_ns > 0.0 && fb_period > ready_lead_ns) begin
      #(fb_period - ready_lead_ns);
      ready_early = fb_ready;
      ready_early_fresh = 1;
    end
  end

  // A reset of the sender (rst_fb_n) drops the packet it has started; packets not yet started wait.
  always @(negedge rst_fb_n)
    sender_reset = 1;

  always @(negedge rst_fb_n or negedge rst_bb_n)
    reset_fell = 1;

  always @(posedge clk_fb) begin
    logic ready_seen;
    bit   taken;

    ready_seen = (ready_lead_ns > 0.0 && ready_early_fresh) ? ready_early : fb_ready;
    ready_early_fresh = 0;
    taken = fb_valid && ready_seen === 1'b1;

    // fb_ready may still take a word at the first edge of a reset, and that word is lost with the reset.
    // From the next edge until the reset has ended it is 0.
    if (reset_applied && reset_before && fb_ready !== 1'b0)
      bench_error($sformatf("fb_ready is %b at a clk_fb edge after a feedback reset was seen", fb_ready));
    reset_before = !rst_fb_n || !rst_bb_n || reset_fell;
    reset_fell = 0;

    // A sender in reset abandons the packet it has started and the packet of a word taken now
    if (!rst_fb_n || sender_reset) begin
      if (in_packet || (taken && words.size() > 0))
        drop_packet();
      in_packet = 0;
    end else if (taken && words.size() > 0) begin
      in_packet = !lasts[0];
      retire_front();
      if (gap_percent != 0 && ($urandom % 100) < gap_percent)
        gap = 1 + $urandom % 4;
    end
    sender_reset = 0;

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
