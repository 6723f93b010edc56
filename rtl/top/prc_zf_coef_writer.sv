// Output stage of the ZF engine: turns the final Y values of a group into its coefficient word and writes it out.
// Each value is conjugated, rounded by OUT_SHIFT and saturated to 12 bits, one register stage for each, on its way
// into a 16-slot word register.
// After the group's last value, the word leaves as three 128-bit slices in consecutive cycles on the broadcast bus.
module prc_zf_coef_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   out_shift,
  input  logic         bank,
  input  logic         final_valid,
  input  logic [3:0]   final_slot,
  input  logic [23:0]  final_re,
  input  logic [23:0]  final_im,
  input  logic         final_last,
  input  logic [7:0]   final_group,
  output logic         coef_valid,
  output logic         coef_bank,
  output logic [7:0]   coef_addr,
  output logic [1:0]   coef_slice,
  output logic [127:0] coef_data,
  output logic         set_last
);

  logic [3:0]  valid;
  logic [3:0]  last;
  logic [3:0]  slot [4];
  logic [7:0]  group_hold;
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic signed [23:0] conj_re;
  logic signed [23:0] conj_im;
  logic signed [24:0] scaled_re;
  logic signed [24:0] scaled_im;
  logic signed [23:0] rounded_re;
  logic signed [23:0] rounded_im;
  logic [23:0] coef_value;
  logic [23:0] coef_reg;
  logic        gclk_capture;
  logic        gclk_conj;
  logic        gclk_scale;
  logic        gclk_round;
  logic        gclk_slot [16];
  logic [23:0] word [16];
  logic [383:0] packed_word;
  logic [1:0]  slices_left;
  logic [1:0]  next_slice;

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[2:0], final_valid};
      last  <= {last[2:0], final_last};
    end
  end

  always_ff @(posedge clk) begin
    slot[0] <= final_slot;
    slot[1] <= slot[0];
    slot[2] <= slot[1];
    slot[3] <= slot[2];
    if (final_last) begin
      group_hold <= final_group;
    end
  end

  // Capture
  prc_clock_gate u_cg_capture (
    .clk       (clk),
    .enable    (final_valid),
    .scan_en   (scan_en),
    .gated_clk (gclk_capture)
  );

  always_ff @(posedge gclk_capture) begin
    y_re <= final_re;
    y_im <= final_im;
  end

  // Conjugate
  prc_clock_gate u_cg_conj (
    .clk       (clk),
    .enable    (valid[0]),
    .scan_en   (scan_en),
    .gated_clk (gclk_conj)
  );

  always_ff @(posedge gclk_conj) begin
    conj_re <= y_re;
    conj_im <= negate_sat(y_im);
  end

  // Shift: {v, 0} >>> s is v >>> (s-1) for s >= 1 and 2v for s = 0, so one increment and one right shift then give
  // rnd(v, s) for every OUT_SHIFT.
  prc_clock_gate u_cg_scale (
    .clk       (clk),
    .enable    (valid[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_scale)
  );

  always_ff @(posedge gclk_scale) begin
    scaled_re <= $signed({conj_re, 1'b0}) >>> out_shift;
    scaled_im <= $signed({conj_im, 1'b0}) >>> out_shift;
  end

  function automatic logic signed [23:0] negate_sat(input logic signed [23:0] value);
    if (value == -24'sd8388608) begin
      return 24'sd8388607;
    end
    return -value;
  endfunction

  // Round and saturate to 12 bits
  always_comb begin
    rounded_re = 24'((scaled_re + 25'sd1) >>> 1);
    rounded_im = 24'((scaled_im + 25'sd1) >>> 1);
    coef_value = {sat12(rounded_re), sat12(rounded_im)};
  end

  prc_clock_gate u_cg_round (
    .clk       (clk),
    .enable    (valid[2]),
    .scan_en   (scan_en),
    .gated_clk (gclk_round)
  );

  always_ff @(posedge gclk_round) begin
    coef_reg <= coef_value;
  end

  function automatic logic [11:0] sat12(input logic signed [23:0] value);
    if (value > 24'sd2047) begin
      return 12'h7ff;
    end else if (value < -24'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Word register, W[m][k] in slot 4m + k
  for (genvar s = 0; s < 16; s++) begin : g_slot
    prc_clock_gate u_cg_slot (
      .clk       (clk),
      .enable    (valid[3] && slot[3] == 4'(s)),
      .scan_en   (scan_en),
      .gated_clk (gclk_slot[s])
    );

    logic [23:0] value;

    always_ff @(posedge gclk_slot[s]) begin
      value <= coef_reg;
    end

    assign word[s] = value;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      packed_word[24*s +: 24] = word[s];
    end
  end

  // Three slices after the group's last value
  assign next_slice = 2'd3 - slices_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_left <= '0;
      coef_valid  <= 1'b0;
      set_last    <= 1'b0;
    end else begin
      if (last[3]) begin
        slices_left <= 2'd3;
      end else if (slices_left != 2'd0) begin
        slices_left <= slices_left - 2'd1;
      end
      coef_valid <= (slices_left != 2'd0);
      set_last   <= (slices_left == 2'd1) && (group_hold == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (slices_left != 2'd0) begin
      coef_bank  <= bank;
      coef_addr  <= group_hold;
      coef_slice <= next_slice;
      coef_data  <= packed_word[128*next_slice +: 128];
    end
  end

endmodule
