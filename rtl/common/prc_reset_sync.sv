// Reset synchronizer: asynchronous assertion, synchronous release
module prc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The kit has no scan flop with an asynchronous reset, so these two stay off the scan chains.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass
  // In test mode the reset comes straight from the pin, so the tester controls it. The pin passes a kept AND
  // cell with test_mode, whose output is a constant 0 when test_mode is 0. Timing analysis then cuts the pin's
  // path there by case analysis, which it could not do once synthesis had merged a multiplexer into the reset
  // logic behind it.
  logic pin_reset_n;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (rst_async_n),
    .B (test_mode),
    .Y (pin_reset_n)
  );

  assign rst_sync_n = pin_reset_n | (stage2 & ~test_mode);

endmodule
