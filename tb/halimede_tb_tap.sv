// IEEE 1149.1 TAP driver: TMS and TDI change on the falling edge of tck, TDO is read on the rising edge
`timescale 1ns/1ps
module halimede_tb_tap
  import halimede_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // The controller is known to be in Run-Test/Idle only after reset_fsm or a completed scan
  bit idle;

  // Time of the last Capture-DR or Capture-IR of a full scan
  realtime capture_time;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    idle = 0;
    capture_time = 0.0;
  end

  task automatic clock(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step(logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // A step between states outside Shift-IR and Shift-DR, where tdo must be 0
  task automatic move(logic tms_value);
    logic tdo_value;
    clock(tms_value, 1'b0, tdo_value);
    if (tdo_value !== 1'b0)
      bench_error($sformatf("tdo is %b outside a shift state", tdo_value));
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_fsm();
    for (int i = 0; i < 5; i++)
      step(1'b1);
    step(1'b0);
    idle = 1;
  endtask

  // From Run-Test/Idle through a shift of either register and back to Run-Test/Idle
  task automatic shift(bit instruction, int length, logic [255:0] data_in, output logic [255:0] data_out);
    logic bit_out;
    data_out = '0;
    if (!idle)
      reset_fsm();
    idle = 0;
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out);
      if ($isunknown(bit_out))
        bench_error($sformatf("tdo is unknown in bit %0d of a %0d-bit shift", i, length));
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
    idle = 1;
  endtask

  // A DR scan that stops in Pause-DR after the first part and resumes through Exit2-DR
  task automatic shift_dr_paused(int length, int first_part, output logic [255:0] data_out);
    logic bit_out;
    data_out = '0;
    if (!idle)
      reset_fsm();
    idle = 0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == first_part - 1 || i == length - 1, 1'b0, bit_out);
      data_out[i] = bit_out;
      if (i == first_part - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
    idle = 1;
  endtask

  // An IR scan that leaves Capture-IR for Exit1-IR, waits in Pause-IR, shifts from Exit2-IR and then either
  // pauses again or goes straight to Update-IR
  task automatic shift_ir_paused(logic [3:0] code, bit pause_again, output logic [3:0] captured);
    logic bit_out;
    captured = '0;
    if (!idle)
      reset_fsm();
    idle = 0;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    if (pause_again) begin
      move(1'b0);
      move(1'b1);
    end
    move(1'b1);
    move(1'b0);
    idle = 1;
    if (captured !== 4'b0001)
      bench_error($sformatf("IR capture %b in a paused scan, expected 0001", captured));
  endtask

  // A DR scan that goes from Capture-DR to Exit1-DR and Pause-DR before the first shift
  task automatic shift_dr_late(int length, output logic [255:0] data_out);
    logic bit_out;
    data_out = '0;
    if (!idle)
      reset_fsm();
    idle = 0;
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, 1'b0, bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
    idle = 1;
  endtask

  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic [255:0] data_out;
    shift(1'b1, 4, 256'(code), data_out);
    captured = data_out[3:0];
    if (captured[1:0] !== 2'b01)
      bench_error($sformatf("IR capture %b does not end in 01", captured));
  endtask

  task automatic shift_dr(int length, logic [255:0] data_in, output logic [255:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  // From Test-Logic-Reset straight into a DR scan of the reset instruction
  task automatic read_after_reset(output logic [255:0] value);
    move(1'b0);
    idle = 1;
    shift_dr(32, '0, value);
  endtask

  task automatic read_register(logic [3:0] code, int length, output logic [255:0] value);
    logic [3:0] captured;
    shift_ir(code, captured);
    shift_dr(length, '0, value);
  endtask

endmodule
