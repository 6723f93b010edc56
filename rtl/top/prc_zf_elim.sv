// Gauss-Jordan eliminator of the ZF engine: solves (G + alpha I) Y = H for one group on the augmented 4 x 8 matrix.
// The matrix lives in 32 clock-gated complex registers. A fixed schedule, counted from the group start, loads the
// four rows from the Gram unit and then runs four steps, each a reciprocal of the pivot, the scaling of the pivot
// row and the update of the other three rows. One complex multiplier serves scaling and update, and its results come
// back through rounding and saturation nine cycles after issue. Step 3 results also leave as the final Y values.
module prc_zf_elim (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gram_ready,
  input  logic [7:0]   gram_group,
  output logic         gram_take,
  output logic         row_load,
  output logic [1:0]   row_sel,
  input  logic [383:0] row_data,
  output logic         final_valid,
  output logic [3:0]   final_slot,
  output logic [23:0]  final_re,
  output logic [23:0]  final_im,
  output logic         final_last,
  output logic [7:0]   final_group
);

  // Issue to first use of the result, and pivot read to first use of the reciprocal
  localparam int OP_LATENCY  = 9;
  localparam int RECIP_DELAY = 12;

  // Schedule of step k in ticks from the group start: reciprocal (0), scaling (1), update (2).
  // Scaling waits for the reciprocal and for the previous update to free the multiplier. The update waits for the
  // first scaled element, and its first operation yields the next pivot, whose reciprocal starts once it is back.
  function automatic int schedule(input int kind, input int k);
    int recip;
    int scale;
    int update;
    int update_end;
    int n;
    recip      = 1;
    scale      = 0;
    update     = 0;
    update_end = 0;
    for (int s = 0; s <= k; s++) begin
      n = 7 - s;
      scale = recip + RECIP_DELAY;
      if (scale < update_end) begin
        scale = update_end;
      end
      update     = scale + ((n > OP_LATENCY) ? n : OP_LATENCY);
      update_end = update + 3 * n;
      if (s < k) begin
        recip = update + OP_LATENCY;
      end
    end
    if (kind == 0) begin
      return recip;
    end else if (kind == 1) begin
      return scale;
    end
    return update;
  endfunction

  // The last update is decoded 11 ticks after step 3's updates begin and written back OP_LATENCY ticks later, in
  // tick 0 of the next group. The next group's rows reach the matrix from tick 1, so they never meet a write-back.
  localparam int PERIOD = schedule(2, 3) + 11 + OP_LATENCY;
  localparam int TAGS   = OP_LATENCY - 1;

  typedef struct packed {
    logic       scale;
    logic [1:0] row;
    logic [2:0] col;
    logic [4:0] shift_m1;
    logic       final_step;
    logic       last;
  } tag_t;

  logic        running;
  logic [7:0]  tick;
  logic [7:0]  group_id;

  logic        decode_recip;
  logic [1:0]  decode_recip_k;
  logic        decode_valid;
  logic        decode_scale;
  logic [1:0]  decode_k;
  logic [1:0]  decode_row;
  logic [2:0]  decode_col;
  logic        decode_last;

  logic        issue_recip;
  logic [1:0]  recip_k;
  logic        issue_valid;
  logic        issue_scale;
  logic [1:0]  issue_k;
  logic [1:0]  issue_row;
  logic [2:0]  issue_col;
  logic        issue_last;
  logic        select_a [4][4];
  logic        select_b [4][8];
  logic        select_base [4][8];

  logic [16:0] q;
  logic [4:0]  recip_shift_m1;

  logic signed [23:0] a_re [4][8];
  logic signed [23:0] a_im [4][8];
  logic        gclk_entry [4][8];
  logic        entry_en [4][8];
  logic [47:0] column_bus [8];

  logic signed [23:0] read_a_re;
  logic signed [23:0] read_a_im;
  logic signed [23:0] read_b_re;
  logic signed [23:0] read_b_im;
  logic signed [23:0] op_a_re;
  logic signed [23:0] op_a_im;
  logic signed [23:0] op_b_re;
  logic signed [23:0] op_b_im;
  logic        gclk_operand;

  logic [TAGS-1:0] tag_valid;
  tag_t        tag [TAGS];
  logic signed [49:0] product_re;
  logic signed [49:0] product_im;
  logic signed [23:0] base_re;
  logic signed [23:0] base_im;
  logic signed [23:0] result_re;
  logic signed [23:0] result_im;
  logic [3:0]  load_row;
  logic        load_now;

  // Group timing
  // The row loads are decoded a tick early into one register per matrix row, so that running and tick do not
  // fan out to all 32 entry enables. Row i is loaded in tick i + 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      tick      <= '0;
      gram_take <= 1'b0;
      load_row  <= '0;
    end else begin
      gram_take <= running && (tick == 8'd3);
      if (!running) begin
        running  <= gram_ready;
        tick     <= '0;
        load_row <= '0;
      end else if (tick == 8'(PERIOD - 1)) begin
        running  <= gram_ready;
        tick     <= '0;
        load_row <= '0;
      end else begin
        tick <= tick + 8'd1;
        for (int i = 0; i < 4; i++) begin
          load_row[i] <= (tick == 8'(i));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && tick == 8'd0) begin
      group_id <= gram_group;
    end
  end

  // Row load: the Gram unit registers row t in tick t, and the matrix takes it in tick t + 1
  assign row_load = running && (tick < 8'd4);
  assign row_sel  = tick[1:0];
  assign load_now = |load_row;

  // Operation decode
  always_comb begin
    int index;
    int position;
    index          = 0;
    position       = 0;
    decode_recip   = 1'b0;
    decode_recip_k = '0;
    decode_valid   = 1'b0;
    decode_scale   = 1'b0;
    decode_k       = '0;
    decode_row     = '0;
    decode_col     = '0;
    decode_last    = 1'b0;
    if (running) begin
      for (int k = 0; k < 4; k++) begin
        if (int'(tick) == schedule(0, k)) begin
          decode_recip   = 1'b1;
          decode_recip_k = 2'(k);
        end
        if (int'(tick) >= schedule(1, k) && int'(tick) < schedule(1, k) + 7 - k) begin
          index        = int'(tick) - schedule(1, k);
          decode_valid = 1'b1;
          decode_scale = 1'b1;
          decode_k     = 2'(k);
          decode_row   = 2'(k);
          decode_col   = 3'(k + 1 + index);
        end
        if (int'(tick) >= schedule(2, k) && int'(tick) < schedule(2, k) + 3 * (7 - k)) begin
          index        = int'(tick) - schedule(2, k);
          position     = index / (7 - k);
          decode_valid = 1'b1;
          decode_k     = 2'(k);
          decode_row   = 2'(k + 1 + position);
          decode_col   = 3'(k + 1 + index % (7 - k));
          decode_last  = (k == 3) && (index == 3 * (7 - k) - 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_recip <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      issue_recip <= decode_recip;
      issue_valid <= decode_valid;
    end
  end

  // Operand selects are registered one-hot, so the operand read is a single AND-OR level
  always_ff @(posedge clk) begin
    recip_k     <= decode_recip_k;
    issue_scale <= decode_scale;
    issue_k     <= decode_k;
    issue_row   <= decode_row;
    issue_col   <= decode_col;
    issue_last  <= decode_last;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        select_b[i][j] <= decode_valid && decode_k == 2'(i) && decode_col == 3'(j);
        if (j < 4) begin
          select_a[i][j] <= decode_valid && !decode_scale && decode_row == 2'(i) && decode_k == 2'(j);
        end
      end
    end
  end

  // Reciprocal of the pivot
  prc_zf_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (issue_recip),
    .pivot    (a_re[recip_k][3'(recip_k)]),
    .q        (q),
    .shift_m1 (recip_shift_m1)
  );

  // Operand read: the scaling multiplies row k by the real q, the update multiplies row k by A[i][k]
  prc_clock_gate u_cg_operand (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (gclk_operand)
  );

  always_comb begin
    read_a_re = '0;
    read_a_im = '0;
    read_b_re = '0;
    read_b_im = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (select_b[i][j]) begin
          read_b_re = read_b_re | a_re[i][j];
          read_b_im = read_b_im | a_im[i][j];
        end
        if (j < 4 && select_a[i][j]) begin
          read_a_re = read_a_re | a_re[i][j];
          read_a_im = read_a_im | a_im[i][j];
        end
      end
    end
    if (issue_scale) begin
      read_a_re = $signed({7'd0, q});
    end
  end

  always_ff @(posedge gclk_operand) begin
    op_a_re <= read_a_re;
    op_a_im <= read_a_im;
    op_b_re <= read_b_re;
    op_b_im <= read_b_im;
  end

  // Tags travel beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0].scale      <= issue_scale;
    tag[0].row        <= issue_row;
    tag[0].col        <= issue_col;
    tag[0].shift_m1   <= issue_scale ? recip_shift_m1 : 5'd11;
    tag[0].final_step <= (issue_k == 2'd3);
    tag[0].last       <= issue_last;
    for (int s = 1; s < TAGS; s++) begin
      tag[s].scale      <= tag[s-1].scale;
      tag[s].row        <= tag[s-1].row;
      tag[s].col        <= tag[s-1].col;
      tag[s].shift_m1   <= tag[s-1].shift_m1;
      tag[s].final_step <= tag[s-1].final_step;
      tag[s].last       <= tag[s-1].last;
    end
  end

  // Complex product
  prc_zf_cmul u_cmul (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (tag_valid[3:0]),
    .a_re        (op_a_re),
    .a_im        (op_a_im),
    .b_re        (op_b_re),
    .b_im        (op_b_im),
    .p_re        (product_re),
    .p_im        (product_im)
  );

  // The update reads its minuend only as the product leaves the multiplier, since no other operation writes that
  // entry in between. Its select is decoded one stage ahead.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        select_base[i][j] <= tag_valid[3] && !tag[3].scale && tag[3].row == 2'(i) && tag[3].col == 3'(j);
      end
    end
  end

  always_comb begin
    base_re = '0;
    base_im = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (select_base[i][j]) begin
          base_re = base_re | a_re[i][j];
          base_im = base_im | a_im[i][j];
        end
      end
    end
  end

  prc_zf_round u_round (
    .clk         (clk),
    .scan_en     (scan_en),
    .stage_valid (tag_valid[6:4]),
    .p_re        (product_re),
    .p_im        (product_im),
    .shift_m1    (tag[4].shift_m1),
    .subtract    (!tag[4].scale),
    .base_re     (base_re),
    .base_im     (base_im),
    .result_re   (result_re),
    .result_im   (result_im)
  );

  // Matrix registers: the row load and the write-back share one bus per column and never meet in a cycle
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (load_now) begin
        column_bus[j] = row_data[48*j +: 48];
      end else begin
        column_bus[j] = {result_re, result_im};
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        entry_en[i][j] = load_row[i] ||
                         (tag_valid[TAGS-1] && tag[TAGS-1].row == 2'(i) && tag[TAGS-1].col == 3'(j));
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_col
      prc_clock_gate u_cg_entry (
        .clk       (clk),
        .enable    (entry_en[i][j]),
        .scan_en   (scan_en),
        .gated_clk (gclk_entry[i][j])
      );

      logic signed [23:0] value_re;
      logic signed [23:0] value_im;

      always_ff @(posedge gclk_entry[i][j]) begin
        value_re <= column_bus[j][47:24];
        value_im <= column_bus[j][23:0];
      end

      assign a_re[i][j] = value_re;
      assign a_im[i][j] = value_im;
    end
  end

  // Final Y values of step 3; slot 4c + i holds W[c][i]
  assign final_valid = tag_valid[TAGS-1] && tag[TAGS-1].final_step;
  assign final_slot  = {tag[TAGS-1].col[1:0], tag[TAGS-1].row};
  assign final_re    = result_re;
  assign final_im    = result_im;
  assign final_last  = tag_valid[TAGS-1] && tag[TAGS-1].last;
  assign final_group = group_id;

endmodule
