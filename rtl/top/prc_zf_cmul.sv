// Pipelined complex multiplier of the ZF engine, exact, three cycles from operands to product.
// It uses the three-multiplication form (k1 = c(a+b), k2 = a(d-c), k3 = b(c+d); re = k1-k3, im = k1+k2), which is
// exact in integers and saves a fourth 24x25 multiplier. Each multiplier splits its 25-bit operand into a 12-bit
// unsigned low half and a 13-bit signed high half, so the first stage holds two short products and the second stage
// adds all partial products of a component in one tree.
module prc_zf_cmul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         stage_valid,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  output logic signed [49:0] p_re,
  output logic signed [49:0] p_im
);

  logic gclk_pre;
  logic gclk_part;
  logic gclk_sum;

  // Pre-add stage
  logic signed [23:0] x1;
  logic signed [23:0] x2;
  logic signed [23:0] x3;
  logic signed [24:0] y1;
  logic signed [24:0] y2;
  logic signed [24:0] y3;

  // Partial products
  logic signed [36:0] k1_low;
  logic signed [36:0] k1_high;
  logic signed [36:0] k2_low;
  logic signed [36:0] k2_high;
  logic signed [36:0] k3_low;
  logic signed [36:0] k3_high;

  // Stage clock gates
  prc_clock_gate u_cg_pre (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (gclk_pre)
  );

  prc_clock_gate u_cg_part (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_part)
  );

  prc_clock_gate u_cg_sum (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (gclk_sum)
  );

  // Pre-add
  always_ff @(posedge gclk_pre) begin
    x1 <= b_re;
    x2 <= a_re;
    x3 <= a_im;
    y1 <= 25'(a_re) + 25'(a_im);
    y2 <= 25'(b_im) - 25'(b_re);
    y3 <= 25'(b_re) + 25'(b_im);
  end

  // Split multiplies
  always_ff @(posedge gclk_part) begin
    k1_low  <= 37'(x1 * $signed({1'b0, y1[11:0]}));
    k1_high <= 37'(x1 * $signed(y1[24:12]));
    k2_low  <= 37'(x2 * $signed({1'b0, y2[11:0]}));
    k2_high <= 37'(x2 * $signed(y2[24:12]));
    k3_low  <= 37'(x3 * $signed({1'b0, y3[11:0]}));
    k3_high <= 37'(x3 * $signed(y3[24:12]));
  end

  // Component sums
  always_ff @(posedge gclk_sum) begin
    p_re <= 50'(k1_low) + (50'(k1_high) <<< 12) - 50'(k3_low) - (50'(k3_high) <<< 12);
    p_im <= 50'(k1_low) + (50'(k1_high) <<< 12) + 50'(k2_low) + (50'(k2_high) <<< 12);
  end

endmodule
