// Pipelined complex multiplier of the ZF engine, exact, four cycles from operands to product.
// It uses the three-multiplication form (k1 = c(a+b), k2 = a(d-c), k3 = b(c+d); re = k1-k3, im = k1+k2), which is
// exact in integers and saves a fourth 24x25 multiplier. Each multiplier splits its 25-bit operand into four 5-bit
// unsigned chunks and a 5-bit signed top chunk, so the chunk stage holds only 24x6 products. The next stage sums the
// chunks of each k, and the last one forms the two components.
module prc_zf_cmul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [3:0]         stage_valid,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  output logic signed [49:0] p_re,
  output logic signed [49:0] p_im
);

  logic gclk_pre;
  logic gclk_chunk;
  logic gclk_k;
  logic gclk_sum;

  // Pre-add stage
  logic signed [23:0] x1;
  logic signed [23:0] x2;
  logic signed [23:0] x3;
  logic signed [24:0] y1;
  logic signed [24:0] y2;
  logic signed [24:0] y3;

  // Chunk products, chunk c weighs 2^(5c)
  logic signed [29:0] k1_chunk [5];
  logic signed [29:0] k2_chunk [5];
  logic signed [29:0] k3_chunk [5];

  // Products of the three multipliers
  logic signed [48:0] k1;
  logic signed [48:0] k2;
  logic signed [48:0] k3;

  // Stage clock gates
  prc_clock_gate u_cg_pre (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (gclk_pre)
  );

  prc_clock_gate u_cg_chunk (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_chunk)
  );

  prc_clock_gate u_cg_k (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (gclk_k)
  );

  prc_clock_gate u_cg_sum (
    .clk       (clk),
    .enable    (stage_valid[3]),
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

  // Chunk multiplies
  always_ff @(posedge gclk_chunk) begin
    for (int c = 0; c < 4; c++) begin
      k1_chunk[c] <= 30'(x1 * $signed({1'b0, y1[5*c +: 5]}));
      k2_chunk[c] <= 30'(x2 * $signed({1'b0, y2[5*c +: 5]}));
      k3_chunk[c] <= 30'(x3 * $signed({1'b0, y3[5*c +: 5]}));
    end
    k1_chunk[4] <= 30'(x1 * $signed(y1[24:20]));
    k2_chunk[4] <= 30'(x2 * $signed(y2[24:20]));
    k3_chunk[4] <= 30'(x3 * $signed(y3[24:20]));
  end

  // Chunk sums
  always_ff @(posedge gclk_k) begin
    k1 <= chunk_sum(k1_chunk[0], k1_chunk[1], k1_chunk[2], k1_chunk[3], k1_chunk[4]);
    k2 <= chunk_sum(k2_chunk[0], k2_chunk[1], k2_chunk[2], k2_chunk[3], k2_chunk[4]);
    k3 <= chunk_sum(k3_chunk[0], k3_chunk[1], k3_chunk[2], k3_chunk[3], k3_chunk[4]);
  end

  function automatic logic signed [48:0] chunk_sum(input logic signed [29:0] c0, input logic signed [29:0] c1,
                                                   input logic signed [29:0] c2, input logic signed [29:0] c3,
                                                   input logic signed [29:0] c4);
    return 49'(c0) + (49'(c1) <<< 5) + (49'(c2) <<< 10) + (49'(c3) <<< 15) + (49'(c4) <<< 20);
  endfunction

  // Components
  always_ff @(posedge gclk_sum) begin
    p_re <= 50'(k1) - 50'(k3);
    p_im <= 50'(k1) + 50'(k2);
  end

endmodule
