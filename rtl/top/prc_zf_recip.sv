// Normalized reciprocal of a ZF pivot: q = floor(2^31 / m) and the matching rounding shift.
// The pivot is floored at 1 as it is captured, normalized to a 16-bit mantissa m by a leading-zero count, and divided
// by a restoring divider that retires two quotient bits a cycle. Both trial subtractions of a cycle run side by side
// against m and 3m. The result is ready 12 cycles after start and holds until the next start has run its
// normalization.
module prc_zf_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [23:0] pivot,
  output logic [16:0]        q,
  output logic [4:0]         shift_m1
);

  logic [1:0]  phase;
  logic [3:0]  iterations;
  logic [22:0] pivot_reg;
  logic [22:0] magnitude;
  logic [4:0]  leading_zeros;
  logic [22:0] clamped;
  logic [4:0]  count;
  logic [15:0] normalized;
  logic [15:0] mantissa;
  logic [17:0] mantissa3;
  logic [15:0] remainder;
  logic [16:0] quotient;
  logic [16:0] twice;
  logic [17:0] four_times;
  logic        fits_set;
  logic        fits_clear;
  logic [15:0] remainder2;
  logic        bit1;
  logic        bit2;

  // Sequence control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      iterations <= '0;
    end else begin
      phase <= {phase[0], start};
      if (phase[1]) begin
        iterations <= 4'd9;
      end else if (iterations != 4'd0) begin
        iterations <= iterations - 4'd1;
      end
    end
  end

  // Floor at 1 and count leading zeros
  always_comb begin
    if (pivot[23] || pivot == 24'sd0) begin
      clamped = 23'd1;
    end else begin
      clamped = pivot[22:0];
    end
    count = 5'd22;
    for (int b = 0; b < 23; b++) begin
      if (pivot_reg[b]) begin
        count = 5'(22 - b);
      end
    end
  end

  assign normalized = 16'((magnitude << leading_zeros) >> 7);

  // Two restoring steps per cycle: the second step tries 4r - 3m after a set first bit and 4r - m after a clear one
  always_comb begin
    twice      = {remainder, 1'b0};
    four_times = {remainder, 2'b00};
    bit1       = (twice >= 17'(mantissa));
    fits_set   = (four_times >= mantissa3);
    fits_clear = (four_times >= 18'(mantissa));
    bit2       = bit1 ? fits_set : fits_clear;
    case ({bit1, bit2})
      2'b11:   remainder2 = 16'(four_times - mantissa3);
      2'b10:   remainder2 = 16'({twice - 17'(mantissa), 1'b0});
      2'b01:   remainder2 = 16'(four_times - 18'(mantissa));
      default: remainder2 = four_times[15:0];
    endcase
  end

  // The first 13 quotient bits of 2^31 / m are zero for any m >= 2^15, so the division starts from remainder 2^13
  // and the 18 bits it produces are floor(2^31 / m) with a zero top bit, which drops out of the register.
  always_ff @(posedge clk) begin
    if (start) begin
      pivot_reg <= clamped;
    end
    if (phase[0]) begin
      magnitude     <= pivot_reg;
      leading_zeros <= count;
    end
    if (phase[1]) begin
      mantissa  <= normalized;
      shift_m1  <= 5'(25 - leading_zeros);
      remainder <= 16'h2000;
      quotient  <= '0;
    end else if (iterations != 4'd0) begin
      remainder <= remainder2;
      quotient  <= {quotient[14:0], bit1, bit2};
    end
  end

  // The first step never sets its first bit, because r = 2^13 and m >= 2^15, so 3m is only needed from the second
  always_ff @(posedge clk) begin
    if (iterations == 4'd9) begin
      mantissa3 <= 18'(mantissa) + 18'({mantissa, 1'b0});
    end
  end

  assign q = quotient;

endmodule
