// Regularized zero-forcing engine: computes the precoder W = H^H (H H^H + alpha I)^-1 of all 256 groups from the CSI
// store and writes each one to the shadow bank of every partition.
// A set starts on a compute command or on the rising edge of a reload request, once the retired-bank guard has run
// out; a start that arrives during a set is held until that set reaches set_ready. The Gram unit works one group ahead
// of the eliminator, whose schedule is fixed, so every group takes the same time unless a CSI read is retried for long.
module prc_zf_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         compute_start,
  input  logic         reload_req,
  input  logic [23:0]  alpha,
  input  logic [3:0]   out_shift,
  output logic         csi_rd_req,
  output logic [7:0]   csi_rd_addr,
  input  logic         csi_rd_grant,
  input  logic [511:0] csi_rd_data,
  output logic         set_start,
  output logic         set_reload,
  output logic         set_done,
  input  logic         guard_busy,
  input  logic         set_ready,
  input  logic         shadow_bank,
  output logic         coef_valid,
  output logic         coef_bank,
  output logic [7:0]   coef_addr,
  output logic [1:0]   coef_slice,
  output logic [127:0] coef_data,
  output logic         busy,
  output logic [23:0]  set_cycles,
  output logic [15:0]  set_count
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic        reload_req_prev;
  logic        pending;
  logic        pending_reload;
  logic        launch;
  logic [23:0] cycle_count;
  logic        count_full;
  logic [15:0] set_count_next;
  logic [23:0] alpha_set;
  logic [3:0]  shift_set;
  logic        set_last;

  logic        gram_ready;
  logic [7:0]  gram_group;
  logic        gram_take;
  logic        row_load;
  logic [1:0]  row_sel;
  logic [383:0] row_data;

  logic        final_valid;
  logic [3:0]  final_slot;
  logic [23:0] final_re;
  logic [23:0] final_im;
  logic        final_last;
  logic [7:0]  final_group;

  assign launch = (state == IDLE) && pending && !guard_busy;

  // Start requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_req_prev <= 1'b0;
      pending         <= 1'b0;
      pending_reload  <= 1'b0;
    end else begin
      reload_req_prev <= reload_req;
      if (compute_start || (reload_req && !reload_req_prev)) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (reload_req && !reload_req_prev) begin
        pending_reload <= 1'b1;
      end else if (launch) begin
        pending_reload <= 1'b0;
      end
    end
  end

  // Set sequence. The next set count is kept ready in a register, so set_ready only has to select it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      set_start      <= 1'b0;
      set_reload     <= 1'b0;
      cycle_count    <= '0;
      count_full     <= 1'b0;
      set_cycles     <= '0;
      set_count      <= '0;
      set_count_next <= 16'd1;
      busy           <= 1'b0;
    end else begin
      set_start      <= launch;
      busy           <= pending || (state != IDLE);
      set_count_next <= set_count + 16'd1;
      if (launch) begin
        set_reload <= pending_reload;
      end
      if (!count_full) begin
        cycle_count <= cycle_count + 24'd1;
        count_full  <= (cycle_count == 24'hfffffe);
      end
      case (state)
        IDLE: begin
          cycle_count <= '0;
          count_full  <= 1'b0;
          if (launch) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (set_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (set_ready) begin
            state      <= IDLE;
            set_cycles <= cycle_count;
            set_count  <= set_count_next;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Configuration of the set
  always_ff @(posedge clk) begin
    if (launch) begin
      alpha_set <= alpha;
      shift_set <= out_shift;
    end
  end

  prc_zf_gram u_gram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .begin_set    (set_start),
    .alpha        (alpha_set),
    .csi_rd_req   (csi_rd_req),
    .csi_rd_addr  (csi_rd_addr),
    .csi_rd_grant (csi_rd_grant),
    .csi_rd_data  (csi_rd_data),
    .ready        (gram_ready),
    .group        (gram_group),
    .take         (gram_take),
    .row_load     (row_load),
    .row_sel      (row_sel),
    .row_data     (row_data)
  );

  prc_zf_elim u_elim (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gram_ready  (gram_ready),
    .gram_group  (gram_group),
    .gram_take   (gram_take),
    .row_load    (row_load),
    .row_sel     (row_sel),
    .row_data    (row_data),
    .final_valid (final_valid),
    .final_slot  (final_slot),
    .final_re    (final_re),
    .final_im    (final_im),
    .final_last  (final_last),
    .final_group (final_group)
  );

  prc_zf_coef_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .out_shift   (shift_set),
    .bank        (shadow_bank),
    .final_valid (final_valid),
    .final_slot  (final_slot),
    .final_re    (final_re),
    .final_im    (final_im),
    .final_last  (final_last),
    .final_group (final_group),
    .coef_valid  (coef_valid),
    .coef_bank   (coef_bank),
    .coef_addr   (coef_addr),
    .coef_slice  (coef_slice),
    .coef_data   (coef_data),
    .set_last    (set_last)
  );

  assign set_done = set_last;

endmodule
