// Gram unit of the ZF engine: fetches one CSI record and builds the regularized Gram matrix of its channel.
// For each group it reads the record (retrying while the parser writes), then runs the ten upper entries g[i][j]
// through two 16x16 multipliers in eight cycles each (real and imaginary halves of the four column products in
// turn), rounds them and adds ALPHA on the diagonal. The finished group is held, together with its record, until the
// eliminator has copied the augmented rows; the next record is read right after.
module prc_zf_gram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         begin_set,
  input  logic [23:0]  alpha,
  output logic         csi_rd_req,
  output logic [7:0]   csi_rd_addr,
  input  logic         csi_rd_grant,
  input  logic [511:0] csi_rd_data,
  output logic         ready,
  output logic [7:0]   group,
  input  logic         take,
  input  logic [1:0]   row_sel,
  output logic [383:0] row_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    COMPUTE,
    HOLD
  } state_t;

  state_t state;

  logic [6:0]  cycle;
  logic [3:0]  entry;
  logic [2:0]  step;
  logic        last_group;
  logic        issue;
  logic [4:0]  valid;
  logic [3:0]  entry_pipe [5];
  logic        imag_pipe [4];
  logic        first_pipe [4];
  logic        last_pipe [5];

  logic        gclk_record;
  logic [31:0] record_word [16];

  logic [1:0]  row_i;
  logic [1:0]  row_j;
  logic signed [15:0] hi_re;
  logic signed [15:0] hi_im;
  logic signed [15:0] hj_re;
  logic signed [15:0] hj_im;

  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic signed [15:0] x2;
  logic signed [15:0] y2;
  logic signed [24:0] p1_low;
  logic signed [24:0] p1_high;
  logic signed [24:0] p2_low;
  logic signed [24:0] p2_high;
  logic signed [33:0] pair;
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;

  logic signed [25:0] alpha_term;
  logic signed [25:0] round_re;
  logic signed [25:0] round_im;
  logic signed [23:0] gram_re;
  logic signed [23:0] gram_im;
  logic signed [23:0] rounded_re;
  logic signed [23:0] rounded_im;
  logic [9:0]  store_en;
  logic        gclk_store [10];
  logic signed [23:0] g_re [10];
  logic signed [23:0] g_im [10];

  // Group sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      csi_rd_req <= 1'b0;
      group      <= '0;
      last_group <= 1'b0;
      cycle      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_set) begin
            state      <= READ;
            csi_rd_req <= 1'b1;
            group      <= '0;
            last_group <= 1'b0;
          end
        end
        READ: begin
          if (csi_rd_grant) begin
            state      <= CAPTURE;
            csi_rd_req <= 1'b0;
          end
        end
        CAPTURE: begin
          state <= COMPUTE;
          cycle <= '0;
        end
        COMPUTE: begin
          cycle <= cycle + 7'd1;
          if (cycle == 7'd84) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (take) begin
            if (last_group) begin
              state <= IDLE;
            end else begin
              state      <= READ;
              csi_rd_req <= 1'b1;
              group      <= group + 8'd1;
              last_group <= (group == 8'd254);
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign csi_rd_addr = group;
  assign ready       = (state == HOLD);

  // Record register
  prc_clock_gate u_cg_record (
    .clk       (clk),
    .enable    (state == CAPTURE),
    .scan_en   (scan_en),
    .gated_clk (gclk_record)
  );

  always_ff @(posedge gclk_record) begin
    for (int w = 0; w < 16; w++) begin
      record_word[w] <= csi_rd_data[32*w +: 32];
    end
  end

  // Issue order: entry (i, j) for i <= j, eight steps each (column c = step / 2, odd steps imaginary)
  assign issue = (state == COMPUTE) && (cycle < 7'd80);
  assign entry = 4'(cycle[6:3]);
  assign step  = cycle[2:0];

  always_comb begin
    case (entry)
      4'd0: begin
        row_i = 2'd0;
        row_j = 2'd0;
      end
      4'd1: begin
        row_i = 2'd0;
        row_j = 2'd1;
      end
      4'd2: begin
        row_i = 2'd0;
        row_j = 2'd2;
      end
      4'd3: begin
        row_i = 2'd0;
        row_j = 2'd3;
      end
      4'd4: begin
        row_i = 2'd1;
        row_j = 2'd1;
      end
      4'd5: begin
        row_i = 2'd1;
        row_j = 2'd2;
      end
      4'd6: begin
        row_i = 2'd1;
        row_j = 2'd3;
      end
      4'd7: begin
        row_i = 2'd2;
        row_j = 2'd2;
      end
      4'd8: begin
        row_i = 2'd2;
        row_j = 2'd3;
      end
      default: begin
        row_i = 2'd3;
        row_j = 2'd3;
      end
    endcase
  end

  assign hi_re = record_word[{row_i, step[2:1]}][31:16];
  assign hi_im = record_word[{row_i, step[2:1]}][15:0];
  assign hj_re = record_word[{row_j, step[2:1]}][31:16];
  assign hj_im = record_word[{row_j, step[2:1]}][15:0];

  // Pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    entry_pipe[0] <= entry;
    imag_pipe[0]  <= step[0];
    first_pipe[0] <= (step[2:1] == 2'd0);
    last_pipe[0]  <= (step == 3'd7);
    for (int s = 1; s < 4; s++) begin
      entry_pipe[s] <= entry_pipe[s-1];
      imag_pipe[s]  <= imag_pipe[s-1];
      first_pipe[s] <= first_pipe[s-1];
      last_pipe[s]  <= last_pipe[s-1];
    end
    entry_pipe[4] <= entry_pipe[3];
    last_pipe[4]  <= last_pipe[3];
  end

  // Operands: the real half sums a_i a_j + b_i b_j, the imaginary half b_i a_j - a_i b_j
  always_ff @(posedge clk) begin
    if (issue) begin
      x1 <= step[0] ? hi_im : hi_re;
      y1 <= hj_re;
      x2 <= step[0] ? hi_re : hi_im;
      y2 <= hj_im;
    end
  end

  // Split multiplies
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      p1_low  <= 25'(x1 * $signed({1'b0, y1[7:0]}));
      p1_high <= 25'(x1 * $signed(y1[15:8]));
      p2_low  <= 25'(x2 * $signed({1'b0, y2[7:0]}));
      p2_high <= 25'(x2 * $signed(y2[15:8]));
    end
  end

  // Pair sum
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (imag_pipe[1]) begin
        pair <= 34'(p1_low) + (34'(p1_high) <<< 8) - 34'(p2_low) - (34'(p2_high) <<< 8);
      end else begin
        pair <= 34'(p1_low) + (34'(p1_high) <<< 8) + 34'(p2_low) + (34'(p2_high) <<< 8);
      end
    end
  end

  // Accumulate over the four columns
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      if (imag_pipe[2]) begin
        acc_im <= first_pipe[2] ? 35'(pair) : acc_im + 35'(pair);
      end else begin
        acc_re <= first_pipe[2] ? 35'(pair) : acc_re + 35'(pair);
      end
    end
  end

  // Round to the G format; ALPHA (at least 1) on the diagonal
  assign alpha_term = (alpha == 24'd0) ? 26'sd1 : $signed({2'b0, alpha});

  always_comb begin
    round_re = 26'((acc_re + 35'sd131072) >>> 18);
    round_im = 26'((acc_im + 35'sd131072) >>> 18);
    case (entry_pipe[3])
      4'd0, 4'd4, 4'd7, 4'd9: begin
        round_re = round_re + alpha_term;
      end
      default: begin
      end
    endcase
    rounded_re = sat24(round_re);
    rounded_im = sat24(round_im);
  end

  // The rounded entry is registered once more, because it fans out to all ten entries of the store
  always_ff @(posedge clk) begin
    if (valid[3] && last_pipe[3]) begin
      gram_re <= rounded_re;
      gram_im <= rounded_im;
    end
  end

  function automatic logic signed [23:0] sat24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -26'sd8388608) begin
      return -24'sd8388608;
    end else begin
      return value[23:0];
    end
  endfunction

  // Entry store, written once the entry's last imaginary half has been accumulated and rounded
  always_comb begin
    store_en = '0;
    if (valid[4] && last_pipe[4]) begin
      store_en[entry_pipe[4]] = 1'b1;
    end
  end

  for (genvar e = 0; e < 10; e++) begin : g_store
    prc_clock_gate u_cg_store (
      .clk       (clk),
      .enable    (store_en[e]),
      .scan_en   (scan_en),
      .gated_clk (gclk_store[e])
    );

    logic signed [23:0] value_re;

    always_ff @(posedge gclk_store[e]) begin
      value_re <= gram_re;
    end

    assign g_re[e] = value_re;

    // Diagonal entries are real
    if (e == 0 || e == 4 || e == 7 || e == 9) begin : g_real
      assign g_im[e] = '0;
    end else begin : g_complex
      logic signed [23:0] value_im;

      always_ff @(posedge gclk_store[e]) begin
        value_im <= gram_im;
      end

      assign g_im[e] = value_im;
    end
  end

  // Augmented row for the eliminator: Gram entries (lower ones conjugated), then the record rounded to Q11.12
  logic signed [23:0] lower_im [10];
  logic [47:0] gram_cell [4][4];
  logic [31:0] row_word [4];

  for (genvar e = 0; e < 10; e++) begin : g_conj
    assign lower_im[e] = (g_im[e] == -24'sd8388608) ? 24'sd8388607 : -g_im[e];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i <= j) begin
          gram_cell[i][j] = {g_re[upper_index(i, j)], g_im[upper_index(i, j)]};
        end else begin
          gram_cell[i][j] = {g_re[upper_index(j, i)], lower_im[upper_index(j, i)]};
        end
      end
    end
  end

  function automatic int upper_index(input int i, input int j);
    return 4 * i - (i * (i - 1)) / 2 + (j - i);
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_word[c] = record_word[4 * row_sel + c];
      row_data[48*c +: 48] = gram_cell[row_sel][c];
      row_data[48*(c+4) +: 48] = {round_h(row_word[c][31:16]), round_h(row_word[c][15:0])};
    end
  end

  function automatic logic [23:0] round_h(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(value) + 17'sd4;
    return 24'(biased >>> 3);
  endfunction

endmodule
