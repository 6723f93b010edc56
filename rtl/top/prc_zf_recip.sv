// Normalized reciprocal of a ZF pivot: q = floor(2^31 / m) and the matching rounding shift.
// The pivot is floored at 1, normalized to a 16-bit mantissa m by a leading-zero count, and divided by a restoring
// divider that retires two quotient bits a cycle. The result is ready 12 cycles after start and holds until the next
// start has run its normalization.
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
  logic signed [23:0] pivot_reg;
  logic [22:0] magnitude;
  logic [4:0]  leading_zeros;
  logic [22:0] clamped;
  logic [4:0]  count;
  logic [15:0] normalized;
  logic [15:0] mantissa;
  logic [15:0] remainder;
  logic [16:0] quotient;
  logic [15:0] trial1;
  logic [15:0] trial2;
  logic [15:0] remainder1;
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
    if (pivot_reg[23] || pivot_reg == 24'sd0) begin
      clamped = 23'd1;
    end else begin
      clamped = pivot_reg[22:0];
    end
    count = 5'd22;
    for (int b = 0; b < 23; b++) begin
      if (clamped[b]) begin
        count = 5'(22 - b);
      end
    end
  end

  assign normalized = 16'((magnitude << leading_zeros) >> 7);

  // Two restoring steps per cycle
  always_comb begin
    trial1 = 16'({remainder, 1'b0} - {1'b0, mantissa});
    bit1   = ({remainder, 1'b0} >= {1'b0, mantissa});
    if (bit1) begin
      remainder1 = trial1;
    end else begin
      remainder1 = {remainder[14:0], 1'b0};
    end
    trial2 = 16'({remainder1, 1'b0} - {1'b0, mantissa});
    bit2   = ({remainder1, 1'b0} >= {1'b0, mantissa});
    if (bit2) begin
      remainder2 = trial2;
    end else begin
      remainder2 = {remainder1[14:0], 1'b0};
    end
  end

  // The first 13 quotient bits of 2^31 / m are zero for any m >= 2^15, so the division starts from remainder 2^13
  // and the 18 bits it produces are floor(2^31 / m) with a zero top bit, which drops out of the register.
  always_ff @(posedge clk) begin
    if (start) begin
      pivot_reg <= pivot;
    end
    if (phase[0]) begin
      magnitude     <= clamped;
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

  assign q = quotient;

endmodule
