// Model of the chip's power controller for the VDD_PRC rail
`timescale 1ns/1ps
module halimede_tb_power
  import halimede_tb_pkg::*;
(
  input  longint bb_cycle,
  input  logic   pwr_off_req,
  output logic   pwr_sleep,
  output logic   pwr_good,
  output logic   pwr_off_ack
);

  // The bench holds the rail off until rail_allowed is set
  bit      rail_allowed;
  bit      stale_good;
  bit      answer_held;
  bit      reset_applied;
  realtime ramp_ns;
  realtime stale_ns;
  realtime rail_on_time;
  realtime rail_off_time;
  realtime request_time;
  realtime sleep_low_time;
  longint  rail_on_cycle;
  longint  good_fall_cycle;
  int      requests;
  int      switch_ons;

  initial begin
    pwr_sleep = 1'b0;
    pwr_good = 1'b0;
    pwr_off_ack = 1'b0;
    ramp_ns = 83.3;
    stale_ns = 400.0;
    requests = 0;
    switch_ons = 0;
    rail_allowed = 0;
    stale_good = 0;
    answer_held = 0;
    reset_applied = 0;
    rail_on_time = 0.0;
    rail_off_time = 0.0;
    request_time = 0.0;
    sleep_low_time = 0.0;
    rail_on_cycle = 0;
    good_fall_cycle = 0;
  end

  // Rail off, answering every request and waiting for it to fall; rail on, waiting for the request
  initial begin
    forever begin
      forever begin
        if (pwr_off_req === 1'b1 && !pwr_off_ack) begin
          #(29.3);
          pwr_off_ack = 1'b1;
        end else if (pwr_off_req === 1'b0 && pwr_off_ack) begin
          #(17.9);
          pwr_off_ack = 1'b0;
        end else if (pwr_off_req === 1'b0 && rail_allowed) begin
          break;
        end else begin
          @(pwr_off_req or rail_allowed);
        end
      end
      #(ramp_ns);
      pwr_good = 1'b1;
      rail_on_time = $realtime;
      rail_on_cycle = bb_cycle;
      switch_ons++;

      // A held answer is given when the bench lets it go, even if pwr_off_req has fallen by then
      wait (pwr_off_req === 1'b1);
      if (answer_held)
        wait (!answer_held);
      else
        #(29.3);
      if (stale_good) begin
        pwr_off_ack = 1'b1;
        #(stale_ns);
        pwr_good = 1'b0;
        good_fall_cycle = bb_cycle;
      end else begin
        pwr_good = 1'b0;
        good_fall_cycle = bb_cycle;
        #(11.1);
        pwr_off_ack = 1'b1;
      end
      rail_off_time = $realtime;
    end
  end

  function automatic void set_sleep(logic value);
    if (pwr_sleep && !value)
      sleep_low_time = $realtime;
    pwr_sleep = value;
  endfunction

  // Rail lost and back with no request, as after a supply fault. pwr_off_ack stays 0.
  function automatic void set_good(logic value);
    pwr_good = value;
    if (value) begin
      rail_on_time = $realtime;
      rail_on_cycle = bb_cycle;
      switch_ons++;
    end else begin
      good_fall_cycle = bb_cycle;
      rail_off_time = $realtime;
    end
  endfunction

  // The request may follow a withdrawn sleep only by the synchronizer's delay
  always @(posedge pwr_off_req) begin
    requests++;
    request_time = $realtime;
    if (pwr_sleep !== 1'b1 && $realtime - sleep_low_time > 10.0)
      bench_error("pwr_off_req rose while pwr_sleep is low");
  end

  always @(pwr_off_req)
    if (reset_applied && $isunknown(pwr_off_req))
      bench_error("pwr_off_req is unknown");

endmodule
