// Row sums of the partition.
// A matrix row is four consecutive product slots, so in any lane cycle the rows start on the lanes congruent to
// one phase modulo 4 (two vectors in one lane cycle lie back to back on that grid). Unit t adds the lanes
// [phase + 4t - 4, phase + 4t) of the cycle. Unit 0 is the tail of a row that began in the cycle before, and adds
// the partial sum that the straddling unit left in its register then. Every other unit starts a row and adds the
// rounding constant 2^10, so that the next stage only shifts and saturates. The lane and carry selects are
// decoded a cycle ahead into one-hot flops, a set for each component, so that every add starts at a flop.
module prc_part_row_sum
  import prc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(16 / LANE_GRAIN),
  localparam int COUNT_BITS = $clog2(LANES / LANE_GRAIN + 1),
  localparam int ENTRY_BITS = $clog2(ALIGN_ENTRIES),
  localparam int SUM_BITS   = 27
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gate_test,

  input  logic [INDEX_BITS-1:0]      cycle_position,
  input  logic [ENTRY_BITS-1:0]      cycle_entry,
  input  logic [COUNT_BITS-1:0]      cycle_count,
  input  logic [24:0]                product_re [LANES],
  input  logic [24:0]                product_im [LANES],

  output logic signed [SUM_BITS-1:0] unit_re [ROW_UNITS],
  output logic signed [SUM_BITS-1:0] unit_im [ROW_UNITS],
  output logic [3:0]                 row_done,
  output logic [1:0]                 row_unit [4],
  output logic [ENTRY_BITS-1:0]      row_entry [4]
);

  localparam logic signed [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(1024);
  localparam int                         PHASE_STEP = (LANE_GRAIN < 4) ? LANE_GRAIN : 4;

  logic [INDEX_BITS-1:0]      position_delay [3];
  logic [ENTRY_BITS-1:0]      entry_delay [3];
  logic [COUNT_BITS-1:0]      count_delay [3];
  logic [1:0]                 next_phase;
  logic [1:0]                 phase;
  logic                       take_re [LANES][4];
  logic                       take_im [LANES][4];
  logic                       carry_take_re [4];
  logic                       carry_take_im [4];
  logic                       sum_clk;
  logic [4:0]                 position;
  logic [4:0]                 count;
  logic [2:0]                 first_row;
  logic [ENTRY_BITS-1:0]      next_entry;
  logic [ROW_UNITS-1:0]       unit_done;
  logic [3:0]                 next_done;
  logic [1:0]                 next_unit [4];
  logic [ENTRY_BITS-1:0]      next_row_entry [4];
  logic signed [SUM_BITS-1:0] carry_re;
  logic signed [SUM_BITS-1:0] carry_im;
  logic signed [SUM_BITS-1:0] next_re [ROW_UNITS];
  logic signed [SUM_BITS-1:0] next_im [ROW_UNITS];

  // Cycle descriptor, delayed to the products
  assign next_phase = 2'(0 - int'(position_delay[1]) * LANE_GRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        position_delay[s] <= '0;
        entry_delay[s]    <= '0;
        count_delay[s]    <= '0;
      end
      phase <= '0;
    end else begin
      position_delay[0] <= cycle_position;
      entry_delay[0]    <= cycle_entry;
      count_delay[0]    <= cycle_count;
      for (int s = 1; s < 3; s++) begin
        position_delay[s] <= position_delay[s-1];
        entry_delay[s]    <= entry_delay[s-1];
        count_delay[s]    <= count_delay[s-1];
      end
      phase <= next_phase;
    end
  end

  // Lane selects: lane i goes to its unit in the row grid of phase p when take[i][p] is set. Only phases that
  // are multiples of LANE_GRAIN occur (just 0 at LANES 8 and 12), and the others get no flops. The unit sums are
  // clock-gated on the same count, so these flops need no reset.
  for (genvar i = 0; i < LANES; i++) begin : gen_take
    for (genvar p = 0; p < 4; p++) begin : gen_phase
      if (p % PHASE_STEP == 0) begin : gen_flop
        always_ff @(posedge clk) begin
          take_re[i][p] <= (next_phase == 2'(p)) && ((i / LANE_GRAIN) < int'(count_delay[1]));
          take_im[i][p] <= (next_phase == 2'(p)) && ((i / LANE_GRAIN) < int'(count_delay[1]));
        end
      end else begin : gen_none
        assign take_re[i][p] = 1'b0;
        assign take_im[i][p] = 1'b0;
      end
    end
  end

  // Carry selects: the partial row that the straddling unit left in the last cycle. Phase LANES % 4 leaves none.
  for (genvar p = 0; p < 4; p++) begin : gen_carry
    if (p % PHASE_STEP == 0 && p != LANES % 4) begin : gen_flop
      always_ff @(posedge clk) begin
        carry_take_re[p] <= (next_phase != 2'd0) && (phase == 2'(p));
        carry_take_im[p] <= (next_phase != 2'd0) && (phase == 2'(p));
      end
    end else begin : gen_none
      assign carry_take_re[p] = 1'b0;
      assign carry_take_im[p] = 1'b0;
    end
  end

  always_comb begin
    carry_re = '0;
    carry_im = '0;
    for (int p = 0; p < 4; p++) begin
      if (p != LANES % 4) begin
        carry_re = carry_re | ({SUM_BITS{carry_take_re[p]}} & unit_re[(LANES - p) / 4 + 1]);
        carry_im = carry_im | ({SUM_BITS{carry_take_im[p]}} & unit_im[(LANES - p) / 4 + 1]);
      end
    end
  end

  // Unit sums
  always_comb begin
    for (int t = 0; t < ROW_UNITS; t++) begin
      next_re[t] = (t == 0) ? carry_re : ROUND_HALF;
      next_im[t] = (t == 0) ? carry_im : ROUND_HALF;
      for (int q = 0; q < 4; q++) begin
        logic [24:0] term_re;
        logic [24:0] term_im;
        term_re = '0;
        term_im = '0;
        for (int p = 0; p < 4; p++) begin
          if (p + 4 * t - 4 + q >= 0 && p + 4 * t - 4 + q < LANES) begin
            term_re = term_re | ({25{take_re[p + 4 * t - 4 + q][p]}} & product_re[p + 4 * t - 4 + q]);
            term_im = term_im | ({25{take_im[p + 4 * t - 4 + q][p]}} & product_im[p + 4 * t - 4 + q]);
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

  // At LANES 8 and 12 every row starts on the grid of phase 0, so unit 0 never holds a term.
  for (genvar t = 0; t < ROW_UNITS; t++) begin : gen_unit
    if (t > 0 || PHASE_STEP < 4) begin : gen_flop
      always_ff @(posedge sum_clk) begin
        unit_re[t] <= next_re[t];
        unit_im[t] <= next_im[t];
      end
    end else begin : gen_none
      assign unit_re[t] = '0;
      assign unit_im[t] = '0;
    end
  end

  // Finished rows: unit t holds row first_row + t - 1, counted from the start of the vector at lane 0
  assign position   = 5'(int'(position_delay[2]) * LANE_GRAIN);
  assign count      = 5'(int'(count_delay[2]) * LANE_GRAIN);
  assign first_row  = 3'((int'(position) + 3) / 4);
  assign next_entry = (entry_delay[2] == ENTRY_BITS'(ALIGN_ENTRIES - 1)) ? '0 : entry_delay[2] + 1'b1;

  always_comb begin
    for (int t = 0; t < ROW_UNITS; t++) begin
      unit_done[t] = (t > 0 || phase != 2'd0)
                  && (int'(phase) + 4 * t - 4 < int'(count))
                  && (int'(phase) + 4 * t <= LANES);
    end
  end

  // Output row m comes from the one unit whose row is congruent to m.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_unit[m] = 2'(unsigned'(m + 5 - int'(first_row)));
      next_done[m] = 1'b0;
      for (int t = 0; t < ROW_UNITS && t < 4; t++) begin
        if (next_unit[m] == 2'(t)) begin
          next_done[m] = unit_done[t];
        end
      end
      next_row_entry[m] = (int'(first_row) + int'(next_unit[m]) >= 5) ? next_entry : entry_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= '0;
    end else begin
      row_done <= next_done;
    end
  end

  always_ff @(posedge clk) begin
    row_unit  <= next_unit;
    row_entry <= next_row_entry;
  end

endmodule
