// One complex multiply lane: exact 12 x 12-bit I/Q product in two stages
module prc_part_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,

  input  logic        operand_valid,
  input  logic [23:0] operand_coef_high,
  input  logic [23:0] operand_coef_low,
  input  logic [23:0] operand_sample,

  output logic [24:0] product_re,
  output logic [24:0] product_im
);

  logic               partial_valid;
  logic               partial_clk;
  logic               product_clk;
  logic signed [11:0] coef_re_high;
  logic signed [11:0] coef_im_high;
  logic signed [11:0] coef_re_low;
  logic signed [11:0] coef_im_low;
  logic signed [5:0]  sample_re_high;
  logic signed [6:0]  sample_re_low;
  logic signed [5:0]  sample_im_high;
  logic signed [6:0]  sample_im_low;
  logic signed [17:0] re_re_high;
  logic signed [17:0] re_re_low;
  logic signed [17:0] im_im_high;
  logic signed [17:0] im_im_low;
  logic signed [17:0] re_im_high;
  logic signed [17:0] re_im_low;
  logic signed [17:0] im_re_high;
  logic signed [17:0] im_re_low;

  // The sample splits into a signed upper half and an unsigned lower half of six bits each, so that each stage
  // holds about half of the multiplier tree. Each half has its own copy of the coefficient.
  assign coef_re_high   = operand_coef_high[23:12];
  assign coef_im_high   = operand_coef_high[11:0];
  assign coef_re_low    = operand_coef_low[23:12];
  assign coef_im_low    = operand_coef_low[11:0];
  assign sample_re_high = operand_sample[23:18];
  assign sample_re_low  = {1'b0, operand_sample[17:12]};
  assign sample_im_high = operand_sample[11:6];
  assign sample_im_low  = {1'b0, operand_sample[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // Stage one: eight partial products
  prc_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (gate_test),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    re_re_high <= 18'(coef_re_high * sample_re_high);
    re_re_low  <= 18'(coef_re_low * sample_re_low);
    im_im_high <= 18'(coef_im_high * sample_im_high);
    im_im_low  <= 18'(coef_im_low * sample_im_low);
    re_im_high <= 18'(coef_re_high * sample_im_high);
    re_im_low  <= 18'(coef_re_low * sample_im_low);
    im_re_high <= 18'(coef_im_high * sample_re_high);
    im_re_low  <= 18'(coef_im_low * sample_re_low);
  end

  // Stage two: combine into re = a c - b d and im = a d + b c
  prc_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (gate_test),
    .gated_clk (product_clk)
  );

  // Each result needs 25 bits: (-2048 - 2048j) squared has an imaginary part of 2^23. The sums are taken
  // modulo 2^25.
  always_ff @(posedge product_clk) begin
    product_re <= 25'((25'(re_re_high) <<< 6) - (25'(im_im_high) <<< 6) + 25'(re_re_low) - 25'(im_im_low));
    product_im <= 25'((25'(re_im_high) <<< 6) + (25'(im_re_high) <<< 6) + 25'(re_im_low) + 25'(im_re_low));
  end

endmodule
