// Gram unit of the ZF engine: fetches one CSI record and builds the regularized Gram matrix of its channel.
// For each group it reads the record (retrying while the parser writes), then runs the ten upper entries g[i][j]
// through two 16x16 multipliers in eight cycles each (real and imaginary halves of the four column products in
// turn). The rounding bias, and ALPHA on the diagonal, enter with the first column, so the accumulator only needs a
// shift and a saturation at the end. The finished group is held, together with its record, until the eliminator has
// copied the augmented rows through a row register; the next record is read right after.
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
  input  logic         row_load,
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
  logic [6:0]  valid;
  logic [3:0]  entry_pipe [7];
  logic        imag_pipe [7];
  logic        first_pipe [7];
  logic        last_pipe [7];

  logic        gclk_record;
  logic [31:0] record_word [16];

  logic [1:0]  row_i;
  logic [1:0]  row_j;
  logic [3:0]  word_i;
  logic [3:0]  word_j;
  logic signed [15:0] hi_re;
  logic signed [15:0] hi_im;
  logic signed [15:0] hj_re;
  logic signed [15:0] hj_im;

  logic signed [15:0] x1;
  logic signed [15:0] y1;
  logic signed [15:0] x2;
  logic signed [15:0] y2;
  logic signed [20:0] p1_chunk [4];
  logic signed [20:0] p2_chunk [4];
  logic signed [31:0] p1;
  logic signed [31:0] p2;
  logic signed [32:0] pair;
  logic signed [43:0] acc_re;
  logic signed [35:0] acc_im;

  logic [24:0]        alpha_term;
  logic signed [43:0] bias_re;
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
          if (cycle == 7'd86) begin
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

  // Select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    word_i        <= {row_i, step[2:1]};
    word_j        <= {row_j, step[2:1]};
    entry_pipe[0] <= entry;
    imag_pipe[0]  <= step[0];
    first_pipe[0] <= (step[2:1] == 2'd0);
    last_pipe[0]  <= (step == 3'd7);
    for (int s = 1; s < 7; s++) begin
      entry_pipe[s] <= entry_pipe[s-1];
      imag_pipe[s]  <= imag_pipe[s-1];
      first_pipe[s] <= first_pipe[s-1];
      last_pipe[s]  <= last_pipe[s-1];
    end
  end

  assign hi_re = record_word[word_i][31:16];
  assign hi_im = record_word[word_i][15:0];
  assign hj_re = record_word[word_j][31:16];
  assign hj_im = record_word[word_j][15:0];

  // Operands: the real half sums a_i a_j + b_i b_j, the imaginary half b_i a_j - a_i b_j
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      x1 <= imag_pipe[0] ? hi_im : hi_re;
      y1 <= hj_re;
      x2 <= imag_pipe[0] ? hi_re : hi_im;
      y2 <= hj_im;
    end
  end

  // Chunk multiplies, 4-bit chunks of y, the top one signed
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int c = 0; c < 3; c++) begin
        p1_chunk[c] <= 21'(x1 * $signed({1'b0, y1[4*c +: 4]}));
        p2_chunk[c] <= 21'(x2 * $signed({1'b0, y2[4*c +: 4]}));
      end
      p1_chunk[3] <= 21'(x1 * $signed(y1[15:12]));
      p2_chunk[3] <= 21'(x2 * $signed(y2[15:12]));
    end
  end

  // Products
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      p1 <= 32'(p1_chunk[0]) + (32'(p1_chunk[1]) <<< 4) + (32'(p1_chunk[2]) <<< 8) + (32'(p1_chunk[3]) <<< 12);
      p2 <= 32'(p2_chunk[0]) + (32'(p2_chunk[1]) <<< 4) + (32'(p2_chunk[2]) <<< 8) + (32'(p2_chunk[3]) <<< 12);
    end
  end

  // Pair sum
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      if (imag_pipe[3]) begin
        pair <= 33'(p1) - 33'(p2);
      end else begin
        pair <= 33'(p1) + 33'(p2);
      end
    end
  end

  // Accumulate over the four columns, starting from the rounding bias 2^17 and, on the diagonal, ALPHA (at least 1)
  // at the G scale. rnd(G, 18) + ALPHA is then exactly the accumulator shifted by 18.
  assign alpha_term = (alpha == 24'd0) ? 25'd1 : {1'b0, alpha};

  always_comb begin
    case (entry_pipe[4])
      4'd0, 4'd4, 4'd7, 4'd9: begin
        bias_re = $signed({1'b0, alpha_term, 18'h20000});
      end
      default: begin
        bias_re = 44'sh20000;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      if (imag_pipe[4]) begin
        acc_im <= (first_pipe[4] ? 36'sh20000 : acc_im) + 36'(pair);
      end else begin
        acc_re <= (first_pipe[4] ? bias_re : acc_re) + 44'(pair);
      end
    end
  end

  // Round to the G format
  always_comb begin
    rounded_re = sat24(26'(acc_re >>> 18));
    rounded_im = sat24(26'(acc_im >>> 18));
  end

  // The rounded entry is registered once more, because it fans out to all ten entries of the store
  always_ff @(posedge clk) begin
    if (valid[5] && last_pipe[5]) begin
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
    if (valid[6] && last_pipe[6]) begin
      store_en[entry_pipe[6]] = 1'b1;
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

  // Row register, loaded while the eliminator copies the rows
  logic        gclk_row;
  logic [47:0] row_gram [4];
  logic [31:0] row_record [4];

  prc_clock_gate u_cg_row (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    for (int c = 0; c < 4; c++) begin
      row_gram[c]   <= gram_cell[row_sel][c];
      row_record[c] <= record_word[4 * row_sel + c];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      row_data[48*c +: 48]     = row_gram[c];
      row_data[48*(c+4) +: 48] = {round_h(row_record[c][31:16]), round_h(row_record[c][15:0])};
    end
  end

  function automatic logic [23:0] round_h(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(value) + 17'sd4;
    return 24'(biased >>> 3);
  endfunction

endmodule
