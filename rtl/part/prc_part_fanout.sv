// Coefficient fan-out of the partition.
// A lane cycle can take products from two consecutive vectors, so we keep two groups: the vector now leaving the
// SRAM data register, and the one before it in a hold register that is loaded as each vector starts. Every lane
// then picks its coefficient and input sample from either group into its own operand register, which is the only
// load on that register, so no net drives all lanes. The coefficient is held twice, one copy for the products
// with each half of the sample, because each bit would otherwise reach all eight partial products of the lane.
module prc_part_fanout
  import prc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(16 / LANE_GRAIN)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_test,

  input  logic                  vector_valid,
  input  logic                  vector_valid_p1,
  input  logic [95:0]           vector_data,
  input  logic [COEF_BITS-1:0]  word,

  input  logic                  load_new,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_new,
  input  logic [INDEX_BITS-1:0] lane_index [LANES],

  output logic [LANES-1:0]      operand_valid,
  output logic [23:0]           operand_coef_high [LANES],
  output logic [23:0]           operand_coef_low [LANES],
  output logic [23:0]           operand_sample [LANES]
);

  logic                 sample_clk_p1;
  logic                 sample_clk_p2;
  logic                 hold_clk;
  logic [95:0]          sample_p1;
  logic [95:0]          sample_p2;
  logic [COEF_BITS-1:0] hold_word;
  logic [95:0]          hold_sample;

  // Input samples, aligned with the SRAM data register
  prc_clock_gate u_gate_sample_p1 (
    .clk       (clk),
    .enable    (vector_valid),
    .scan_en   (gate_test),
    .gated_clk (sample_clk_p1)
  );

  prc_clock_gate u_gate_sample_p2 (
    .clk       (clk),
    .enable    (vector_valid_p1),
    .scan_en   (gate_test),
    .gated_clk (sample_clk_p2)
  );

  always_ff @(posedge sample_clk_p1) begin
    sample_p1 <= vector_data;
  end

  always_ff @(posedge sample_clk_p2) begin
    sample_p2 <= sample_p1;
  end

  // Hold register, loaded as a vector starts on the lanes
  prc_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (load_new),
    .scan_en   (gate_test),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word   <= word;
    hold_sample <= sample_p2;
  end

  // Lane operand registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= '0;
    end else begin
      operand_valid <= lane_valid;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic        lane_clk;
    logic [3:0]  product;
    logic [1:0]  column;
    logic [23:0] coef_high;
    logic [23:0] coef_low;
    logic [23:0] sample;

    // Lane i only ever sees products congruent to i modulo LANE_GRAIN, so the low bits are constant.
    assign product = 4'((int'(lane_index[i]) * LANE_GRAIN) + (i % LANE_GRAIN));
    assign column  = product[1:0];

    prc_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_valid[i]),
      .scan_en   (gate_test),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (lane_new[i]) begin
        coef_high <= word[24 * product +: 24];
        coef_low  <= word[24 * product +: 24];
        sample    <= sample_p2[24 * column +: 24];
      end else begin
        coef_high <= hold_word[24 * product +: 24];
        coef_low  <= hold_word[24 * product +: 24];
        sample    <= hold_sample[24 * column +: 24];
      end
    end

    assign operand_coef_high[i] = coef_high;
    assign operand_coef_low[i]  = coef_low;
    assign operand_sample[i]    = sample;
  end

endmodule
