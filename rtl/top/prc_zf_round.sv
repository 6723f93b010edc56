// Rounding, subtraction and saturation of ZF products, two register stages
module prc_zf_round (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [1:0]         stage_valid,
  input  logic signed [49:0] p_re,
  input  logic signed [49:0] p_im,
  input  logic [4:0]         shift_m1,
  input  logic               subtract,
  input  logic signed [23:0] base_re,
  input  logic signed [23:0] base_im,
  output logic signed [23:0] result_re,
  output logic signed [23:0] result_im
);

  logic gclk_shift;
  logic gclk_add;

  logic signed [46:0] shifted_re;
  logic signed [46:0] shifted_im;
  logic signed [23:0] minuend_re;
  logic signed [23:0] minuend_im;
  logic               negate;
  logic signed [46:0] sum_re;
  logic signed [46:0] sum_im;

  prc_clock_gate u_cg_shift (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (gclk_shift)
  );

  prc_clock_gate u_cg_add (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_add)
  );

  // Shift by s-1; the shift is at least 3, so 47 bits hold the result
  always_ff @(posedge gclk_shift) begin
    shifted_re <= 47'(p_re >>> shift_m1);
    shifted_im <= 47'(p_im >>> shift_m1);
    minuend_re <= base_re;
    minuend_im <= base_im;
    negate     <= subtract;
  end

  // rnd(x, s) is (t + b) with t = (x >>> (s-1)) >>> 1 and b its dropped bit, so base - rnd(x, s) becomes
  // base + ~t + ~b with a single carry chain.
  logic signed [46:0] half_re;
  logic signed [46:0] half_im;
  logic signed [46:0] carry_re;
  logic signed [46:0] carry_im;

  always_comb begin
    half_re  = shifted_re >>> 1;
    half_im  = shifted_im >>> 1;
    carry_re = '0;
    carry_im = '0;
    if (negate) begin
      half_re     = ~half_re;
      half_im     = ~half_im;
      carry_re[0] = !shifted_re[0];
      carry_im[0] = !shifted_im[0];
    end else begin
      carry_re[0] = shifted_re[0];
      carry_im[0] = shifted_im[0];
    end
  end

  always_ff @(posedge gclk_add) begin
    sum_re <= 47'(minuend_re) + half_re + carry_re;
    sum_im <= 47'(minuend_im) + half_im + carry_im;
  end

  // Saturate to 24 bits
  always_comb begin
    if (sum_re > 47'sd8388607) begin
      result_re = 24'sd8388607;
    end else if (sum_re < -47'sd8388608) begin
      result_re = -24'sd8388608;
    end else begin
      result_re = sum_re[23:0];
    end
    if (sum_im > 47'sd8388607) begin
      result_im = 24'sd8388607;
    end else if (sum_im < -47'sd8388608) begin
      result_im = -24'sd8388608;
    end else begin
      result_im = sum_im[23:0];
    end
  end

endmodule
