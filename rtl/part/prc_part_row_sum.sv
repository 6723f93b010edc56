// Row sums of the partition.
// A matrix row is four consecutive product slots, so in any lane cycle the rows start on the lanes congruent to
// one phase modulo 4 (two vectors in one lane cycle lie back to back on that grid). Unit t adds the lanes
// [phase + 4t - 4, phase + 4t) of the cycle. Unit 0 is the tail of a row that began in the cycle before, and adds
// the partial sum that the straddling unit left in its register then. Every other unit starts a row and adds the
// rounding constant 2^10, so that the next stage only shifts and saturates.
module prc_part_row_sum
  import prc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(16 / LANE_GRAIN),
  localparam int COUNT_BITS = $clog2(LANES / LANE_GRAIN + 1),
  localparam int ENTRY_BITS = $clog2(ALIGN_ENTRIES),
  localparam int SUM_BITS   = 26
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gate_test,

  input  logic [INDEX_BITS-1:0]      cycle_position,
  input  logic [ENTRY_BITS-1:0]      cycle_entry,
  input  logic [COUNT_BITS-1:0]      cycle_count,
  input  logic [23:0]                product_re [LANES],
  input  logic [23:0]                product_im [LANES],

  output logic [INDEX_BITS-1:0]      sum_position,
  output logic [ENTRY_BITS-1:0]      sum_entry,
  output logic [COUNT_BITS-1:0]      sum_count,
  output logic signed [SUM_BITS-1:0] unit_re [ROW_UNITS],
  output logic signed [SUM_BITS-1:0] unit_im [ROW_UNITS]
);

  localparam logic signed [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(1024);

  logic [INDEX_BITS-1:0]      position_delay [3];
  logic [ENTRY_BITS-1:0]      entry_delay [3];
  logic [COUNT_BITS-1:0]      count_delay [3];
  logic [1:0]                 phase;
  logic [1:0]                 sum_phase;
  logic [LANES-1:0]           lane_busy;
  logic                       sum_clk;
  logic signed [SUM_BITS-1:0] carry_re;
  logic signed [SUM_BITS-1:0] carry_im;
  logic signed [SUM_BITS-1:0] next_re [ROW_UNITS];
  logic signed [SUM_BITS-1:0] next_im [ROW_UNITS];

  // Cycle descriptor, delayed to the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        position_delay[s] <= '0;
        entry_delay[s]    <= '0;
        count_delay[s]    <= '0;
      end
      sum_position <= '0;
      sum_entry    <= '0;
      sum_count    <= '0;
    end else begin
      position_delay[0] <= cycle_position;
      entry_delay[0]    <= cycle_entry;
      count_delay[0]    <= cycle_count;
      for (int s = 1; s < 3; s++) begin
        position_delay[s] <= position_delay[s-1];
        entry_delay[s]    <= entry_delay[s-1];
        count_delay[s]    <= count_delay[s-1];
      end
      sum_position <= position_delay[2];
      sum_entry    <= entry_delay[2];
      sum_count    <= count_delay[2];
    end
  end

  // Row grid of this cycle and of the cycle before
  assign phase     = 2'(0 - int'(position_delay[2]) * LANE_GRAIN);
  assign sum_phase = 2'(0 - int'(sum_position) * LANE_GRAIN);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_busy[i] = (i / LANE_GRAIN) < int'(count_delay[2]);
    end
  end

  // Partial row left by the unit that straddled the end of the last cycle
  always_comb begin
    carry_re = '0;
    carry_im = '0;
    for (int p = 0; p < 4; p++) begin
      if ((LANES - p) % 4 != 0 && (LANES - p) / 4 + 1 < ROW_UNITS) begin
        if (sum_phase == 2'(p)) begin
          carry_re = unit_re[(LANES - p) / 4 + 1];
          carry_im = unit_im[(LANES - p) / 4 + 1];
        end
      end
    end
  end

  // Unit sums
  always_comb begin
    for (int t = 0; t < ROW_UNITS; t++) begin
      if (t == 0) begin
        next_re[t] = (phase != 2'd0) ? carry_re : '0;
        next_im[t] = (phase != 2'd0) ? carry_im : '0;
      end else begin
        next_re[t] = ROUND_HALF;
        next_im[t] = ROUND_HALF;
      end
      for (int q = 0; q < 4; q++) begin
        logic [23:0] term_re;
        logic [23:0] term_im;
        term_re = '0;
        term_im = '0;
        for (int p = 0; p < 4; p++) begin
          if (p + 4 * t - 4 + q >= 0 && p + 4 * t - 4 + q < LANES) begin
            if (phase == 2'(p) && lane_busy[p + 4 * t - 4 + q]) begin
              term_re = product_re[p + 4 * t - 4 + q];
              term_im = product_im[p + 4 * t - 4 + q];
            end
          end
        end
        next_re[t] = next_re[t] + SUM_BITS'(signed'(term_re));
        next_im[t] = next_im[t] + SUM_BITS'(signed'(term_im));
      end
    end
  end

  prc_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (count_delay[2] != '0),
    .scan_en   (gate_test),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int t = 0; t < ROW_UNITS; t++) begin
      unit_re[t] <= next_re[t];
      unit_im[t] <= next_im[t];
    end
  end

endmodule
