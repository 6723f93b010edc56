// Rounding and saturation of finished rows, routed to the output row they belong to
module prc_part_round
  import prc_pkg::*;
#(
  localparam int SUM_BITS = 27
) (
  input  logic signed [SUM_BITS-1:0] unit_re [ROW_UNITS],
  input  logic signed [SUM_BITS-1:0] unit_im [ROW_UNITS],
  input  logic [1:0]                 row_unit [4],
  output logic [23:0]                row_data [4]
);

  // The unit sums already hold the rounding constant, so rnd(v, 11) is a plain arithmetic shift here.
  function automatic logic [11:0] saturate(input logic signed [SUM_BITS-12:0] shifted);
    if (shifted > 2047) begin
      return 12'h7ff;
    end else if (shifted < -2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic signed [SUM_BITS-1:0] row_re;
      logic signed [SUM_BITS-1:0] row_im;
      row_re = '0;
      row_im = '0;
      for (int t = 0; t < ROW_UNITS && t < 4; t++) begin
        if (row_unit[m] == 2'(t)) begin
          row_re = unit_re[t];
          row_im = unit_im[t];
        end
      end
      row_data[m] = {saturate(row_re[SUM_BITS-1:11]), saturate(row_im[SUM_BITS-1:11])};
    end
  end

endmodule
