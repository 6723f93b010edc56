// A partition on the switched rail VDD_PRC: the routed netlist, cut off while the rail is down
`timescale 1ns/1ps
module prc_partition (
  input  logic         clk_bb,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_group,
  input  logic         in_bank,
  input  logic [95:0]  in_data,
  output logic         out_valid,
  output logic [95:0]  out_data,
  input  logic         coef_valid,
  input  logic         coef_bank,
  input  logic [7:0]   coef_addr,
  input  logic [1:0]   coef_slice,
  input  logic [127:0] coef_data,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
  import netlist_pkg::*;

  wire on = rail_on;

  // Clock
  // After 256 cycles off the clock stops as well, which spares the simulator X in every register at every
  // edge. It starts and stops while clk_bb is low, so it never makes a short pulse.
  int   off_edges = 0;
  logic clock_on = 1'b1;

  always @(posedge clk_bb) begin
    if (on)
      off_edges <= 0;
    else if (off_edges < 256)
      off_edges <= off_edges + 1;
  end

  always @(negedge clk_bb) begin
    clock_on <= on || off_edges < 256;
  end

  // Netlist
  // While the rail is down every input but the clock is unknown, so the registers inside lose their values
  // within a few cycles, as they would without supply. The SRAM models lose theirs at the fall of the rail.
  logic        core_out_valid;
  logic [95:0] core_out_data;
  logic        core_bist_done;
  logic        core_bist_fail;
  logic [3:0]  core_scan_out;

  prc_partition_core core (
    .clk_bb     (clk_bb & clock_on),
    .rst_n      (on ? rst_n : 1'bx),
    .in_valid   (on ? in_valid : 1'bx),
    .in_group   (on ? in_group : 8'bx),
    .in_bank    (on ? in_bank : 1'bx),
    .in_data    (on ? in_data : 96'bx),
    .out_valid  (core_out_valid),
    .out_data   (core_out_data),
    .coef_valid (on ? coef_valid : 1'bx),
    .coef_bank  (on ? coef_bank : 1'bx),
    .coef_addr  (on ? coef_addr : 8'bx),
    .coef_slice (on ? coef_slice : 2'bx),
    .coef_data  (on ? coef_data : 128'bx),
    .bist_start (on ? bist_start : 1'bx),
    .bist_done  (core_bist_done),
    .bist_fail  (core_bist_fail),
    .scan_en    (on ? scan_en : 1'bx),
    .test_mode  (on ? test_mode : 1'bx),
    .scan_in    (on ? scan_in : 4'bx),
    .scan_out   (core_scan_out)
  );

  assign out_valid = on ? core_out_valid : 1'bx;
  assign out_data = on ? core_out_data : 96'bx;
  assign bist_done = on ? core_bist_done : 1'bx;
  assign bist_fail = on ? core_bist_fail : 1'bx;
  assign scan_out = on ? core_scan_out : 4'bx;

  // Boundary monitor
  // The reset must be held whenever the rail is down and for 16 cycles after it is good again. Between the
  // release and the first vector every word of the bank that the vector reads must be written: 256 groups in
  // three slices.
  int           index;
  int           rail_cycles;
  int           since_test;
  bit           watching;
  logic         reset_before;
  logic [255:0] written [2][3];

  initial begin
    index = add_partition($sformatf("%m"));
    rail_cycles = 0;
    since_test = 0;
    reset_before = 1'bx;
  end

  always @(negedge on) begin
    part_off_since_reset[index] = 1;
  end

  // test_mode forces the reset off, so the checks pause while it is 1 and for 64 cycles after.
  always @(negedge clk_bb) begin
    if (test_mode !== 1'b0)
      since_test = 0;
    else if (since_test < 1000)
      since_test++;
    watching = checking && since_test >= 64;

    if (!on) begin
      rail_cycles = 0;
      if (watching && rst_n !== 1'b0)
        sequence_error($sformatf("%m: rst_n is %b while the rail is off", rst_n));
    end else begin
      rail_cycles++;
    end

    if (watching && rst_n === 1'b1 && reset_before === 1'b0) begin
      if (rail_cycles < 16)
        sequence_error($sformatf("%m: rst_n released %0d cycles after the rail came on", rail_cycles));
      for (int bank = 0; bank < 2; bank++)
        for (int slice = 0; slice < 3; slice++)
          written[bank][slice] = '0;
      part_bank_loaded[index] = 2'b00;
      part_armed[index] = 1;
      part_resets[index]++;
    end

    if (part_armed[index] && rst_n === 1'b1 && coef_valid === 1'b1) begin
      if ($isunknown({coef_bank, coef_slice, coef_addr}) || coef_slice == 2'd3) begin
        sequence_error($sformatf("%m: coefficient write to bank %b slice %b word %h", coef_bank, coef_slice,
                                 coef_addr));
      end else begin
        written[coef_bank][coef_slice][coef_addr] = 1'b1;
        if (&written[coef_bank][0] && &written[coef_bank][1] && &written[coef_bank][2])
          part_bank_loaded[index][coef_bank] = 1'b1;
      end
    end

    if (part_armed[index] && rst_n === 1'b1 && in_valid === 1'b1) begin
      if ($isunknown(in_bank) || !part_bank_loaded[index][in_bank]) begin
        sequence_error($sformatf("%m: first vector after the reset reads bank %b, which the reload has not filled",
                                 in_bank));
      end else begin
        part_reloads[index]++;
        if (part_off_since_reset[index])
          part_off_reloads[index]++;
      end
      part_off_since_reset[index] = 0;
      part_armed[index] = 0;
    end

    reset_before = rst_n;
  end

endmodule
