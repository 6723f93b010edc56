// Rounding and saturation of finished rows, routed to the output row they belong to
module prc_part_round
  import prc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(16 / LANE_GRAIN),
  localparam int COUNT_BITS = $clog2(LANES / LANE_GRAIN + 1),
  localparam int ENTRY_BITS = $clog2(ALIGN_ENTRIES),
  localparam int SUM_BITS   = 26
) (
  input  logic [INDEX_BITS-1:0]      sum_position,
  input  logic [ENTRY_BITS-1:0]      sum_entry,
  input  logic [COUNT_BITS-1:0]      sum_count,
  input  logic signed [SUM_BITS-1:0] unit_re [ROW_UNITS],
  input  logic signed [SUM_BITS-1:0] unit_im [ROW_UNITS],

  output logic [3:0]                 row_write,
  output logic [ENTRY_BITS-1:0]      row_entry [4],
  output logic [23:0]                row_data [4]
);

  logic [4:0]            position;
  logic [2:0]            first_row;
  logic [1:0]            phase;
  logic [4:0]            count;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [ROW_UNITS-1:0]  unit_done;

  // The unit sums already hold the rounding constant, so rnd(v, 11) is a plain arithmetic shift here.
  function automatic logic [11:0] saturate(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-12:0] shifted;
    shifted = value[SUM_BITS-1:11];
    if (shifted > 2047) begin
      return 12'h7ff;
    end else if (shifted < -2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // Rows of this cycle: unit t holds row first_row + t - 1, counted from the start of the vector at lane 0
  assign position   = 5'(int'(sum_position) * LANE_GRAIN);
  assign count      = 5'(int'(sum_count) * LANE_GRAIN);
  assign phase      = 2'(0 - int'(position));
  assign first_row  = 3'((int'(position) + 3) / 4);
  assign next_entry = (sum_entry == ENTRY_BITS'(ALIGN_ENTRIES - 1)) ? '0 : sum_entry + 1'b1;

  always_comb begin
    for (int t = 0; t < ROW_UNITS; t++) begin
      unit_done[t] = (t > 0 || phase != 2'd0)
                  && (int'(phase) + 4 * t - 4 < int'(count))
                  && (int'(phase) + 4 * t <= LANES);
    end
  end

  // Row m of the output comes from the one unit whose row is congruent to m.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0]                 unit;
      logic signed [SUM_BITS-1:0] row_re;
      logic signed [SUM_BITS-1:0] row_im;
      unit         = 2'(m - int'(first_row) + 1);
      row_write[m] = 1'b0;
      row_entry[m] = sum_entry;
      row_re       = '0;
      row_im       = '0;
      for (int t = 0; t < ROW_UNITS && t < 4; t++) begin
        if (unit == 2'(t)) begin
          row_write[m] = unit_done[t];
          row_entry[m] = (int'(first_row) + t - 1 >= 4) ? next_entry : sum_entry;
          row_re       = unit_re[t];
          row_im       = unit_im[t];
        end
      end
      row_data[m] = {saturate(row_re), saturate(row_im)};
    end
  end

endmodule
