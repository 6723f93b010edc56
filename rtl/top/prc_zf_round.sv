// Rounding, subtraction and saturation of ZF products, three register stages
module prc_zf_round (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         stage_valid,
  input  logic signed [49:0] p_re,
  input  logic signed [49:0] p_im,
  input  logic [4:0]         shift_m1,
  input  logic               subtract,
  input  logic signed [23:0] base_re,
  input  logic signed [23:0] base_im,
  output logic signed [23:0] result_re,
  output logic signed [23:0] result_im
);

  logic gclk_coarse;
  logic gclk_fine;
  logic gclk_add;

  logic signed [49:0] coarse_re;
  logic signed [49:0] coarse_im;
  logic [1:0]         fine_shift;
  logic               negate;
  logic signed [23:0] minuend_re;
  logic signed [23:0] minuend_im;
  logic signed [23:0] addend_re;
  logic signed [23:0] addend_im;
  logic signed [46:0] fine_re;
  logic signed [46:0] fine_im;
  logic signed [46:0] half_re;
  logic signed [46:0] half_im;
  logic               carry_re;
  logic               carry_im;
  logic signed [46:0] sum_re;
  logic signed [46:0] sum_im;

  prc_clock_gate u_cg_coarse (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (gclk_coarse)
  );

  prc_clock_gate u_cg_fine (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_fine)
  );

  prc_clock_gate u_cg_add (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (gclk_add)
  );

  // Shift by s-1 in two steps, multiples of four first
  always_ff @(posedge gclk_coarse) begin
    coarse_re  <= p_re >>> {shift_m1[4:2], 2'b00};
    coarse_im  <= p_im >>> {shift_m1[4:2], 2'b00};
    fine_shift <= shift_m1[1:0];
    negate     <= subtract;
    minuend_re <= base_re;
    minuend_im <= base_im;
  end

  // rnd(x, s) is (t + b) with t = (x >>> (s-1)) >>> 1 and b its dropped bit, so base - rnd(x, s) becomes
  // base + ~t + ~b with a single carry chain. The shift is at least 3, so 47 bits hold the shifted product.
  always_comb begin
    fine_re = 47'(coarse_re >>> fine_shift);
    fine_im = 47'(coarse_im >>> fine_shift);
  end

  always_ff @(posedge gclk_fine) begin
    if (negate) begin
      half_re <= ~(fine_re >>> 1);
      half_im <= ~(fine_im >>> 1);
    end else begin
      half_re <= fine_re >>> 1;
      half_im <= fine_im >>> 1;
    end
    carry_re  <= negate ^ fine_re[0];
    carry_im  <= negate ^ fine_im[0];
    addend_re <= minuend_re;
    addend_im <= minuend_im;
  end

  always_ff @(posedge gclk_add) begin
    sum_re <= 47'(addend_re) + half_re + 47'(carry_re);
    sum_im <= 47'(addend_im) + half_im + 47'(carry_im);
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
