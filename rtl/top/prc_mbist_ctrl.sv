// Memory BIST control between the TAP and the SRAM test engines
//
// The run bit from the TAP is synchronized to clk_bb. It first sends every new block to the pass-through line,
// waits for the open functional block to end and the partitions to drain, and then starts the March C- engines of
// the four partitions and of the CSI store together. Each memory group's done and fail pair is changed one bit
// per cycle on clk_bb, in an order that never shows done without its final fail, so the pair crosses to tck
// through plain synchronizers and is always read as its old or its new value. The CSI store's read data is
// registered before its compare, so that engine runs with a read latency of two.
module prc_mbist_ctrl
  import prc_pkg::*;
(
  input  logic         clk_bb,
  input  logic         rst_bb_n,
  input  logic         scan_en,
  input  logic         tck,
  input  logic         tck_rst_n,

  // TAP
  input  logic         mbist_run,
  output logic [4:0]   mbist_done,
  output logic [4:0]   mbist_fail,

  // power sequencer and ingress
  input  logic         power_on,
  input  logic         block_open,
  output logic         mbist_route,

  // partitions
  output logic         part_bist_start,
  input  logic [3:0]   part_bist_done,
  input  logic [3:0]   part_bist_fail,

  // CSI store BIST port
  output logic         csi_bist_mode,
  output logic         csi_bist_ce,
  output logic         csi_bist_we,
  output logic [7:0]   csi_bist_addr,
  output logic [255:0] csi_bist_wdata,
  input  logic [511:0] csi_rd_data
);

  localparam int DRAIN_CYCLES = LATENCY + 2;

  typedef enum logic [1:0] {
    IDLE,
    ROUTE,
    DRAIN,
    TEST
  } state_t;

  // Run bit
  logic run;

  prc_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk_bb),
    .rst_n    (rst_bb_n),
    .async_in (mbist_run),
    .sync_out (run)
  );

  // Sequence
  state_t     state;
  logic [4:0] count;

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n || !run) begin
      state <= IDLE;
      count <= '0;
      mbist_route <= 1'b0;
      part_bist_start <= 1'b0;
    end else begin
      case (state)
        // A run starts only with the partitions powered and out of isolation, so that a run bit left set
        // through a clk_bb reset waits for the power-up reload instead of stalling it at the CSI store.
        IDLE: begin
          if (power_on) begin
            state <= ROUTE;
            mbist_route <= 1'b1;
          end
        end
        ROUTE: begin
          if (!block_open) begin
            state <= DRAIN;
            count <= 5'(DRAIN_CYCLES - 1);
          end
        end
        DRAIN: begin
          if (count == '0) begin
            state <= TEST;
            part_bist_start <= 1'b1;
          end else begin
            count <= count - 5'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // CSI read data register
  // The macro's read data reached the compare and its fail flop in the same cycle, which missed setup at the
  // slow corner, so the compare takes a registered copy. Its clock runs only while the test has the memories.
  logic         compare_clk;
  logic [511:0] compare_data;

  prc_clock_gate u_compare_gate (
    .clk       (clk_bb),
    .enable    (part_bist_start),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_data <= csi_rd_data;
  end

  // CSI store engine
  logic [1:0]        march_ce;
  logic [1:0]        march_we;
  logic [1:0][7:0]   march_addr;
  logic [1:0][255:0] march_wdata;
  logic              march_done;
  logic              march_fail;
  logic              march_busy;

  prc_march #(
    .DATA_WIDTH   (256),
    .ADDR_WIDTH   (8),
    .MEMORIES     (2),
    .READ_LATENCY (2)
  ) u_march (
    .clk       (clk_bb),
    .rst_n     (rst_bb_n),
    .start     (part_bist_start),
    .done      (march_done),
    .fail      (march_fail),
    .busy      (march_busy),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (compare_data)
  );

  // Both macros take the same pins, so memory 0's copy drives them.
  assign csi_bist_mode = part_bist_start;
  assign csi_bist_ce = march_ce[0];
  assign csi_bist_we = march_we[0];
  assign csi_bist_addr = march_addr[0];
  assign csi_bist_wdata = march_wdata[0];

  // Result pairs, one bit change per cycle
  logic [4:0] done_raw;
  logic [4:0] fail_raw;
  logic [4:0] done_q;
  logic [4:0] fail_q;

  assign done_raw = {march_done, part_bist_done};
  assign fail_raw = {march_fail, part_bist_fail};

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      done_q <= '0;
      fail_q <= '0;
    end else begin
      for (int g = 0; g < 5; g++) begin
        if (!done_q[g]) begin
          if (fail_q[g] != fail_raw[g]) begin
            fail_q[g] <= fail_raw[g];
          end else begin
            done_q[g] <= done_raw[g];
          end
        end else begin
          if (done_q[g] != done_raw[g]) begin
            done_q[g] <= done_raw[g];
          end else begin
            fail_q[g] <= fail_raw[g];
          end
        end
      end
    end
  end

  // Results to tck
  prc_sync #(
    .WIDTH (10)
  ) u_result_sync (
    .clk      (tck),
    .rst_n    (tck_rst_n),
    .async_in ({fail_q, done_q}),
    .sync_out ({mbist_fail, mbist_done})
  );

endmodule
