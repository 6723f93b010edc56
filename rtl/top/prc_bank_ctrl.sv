// Coefficient bank control: active bank, set_ready, swap and the guard on the retired bank.
// set_ready follows the last coefficient write of a set through the COEF_STAGES boundary flops, so it rises in the
// cycle after that write reaches the partition SRAMs. A ready set is swapped in at the first beat of a functional data
// block, or at once if it is a reload set, and the swap clears set_ready. The guard then runs for LATENCY + 4 cycles
// so that no beat still in flight reads the retired bank while it is rewritten.
module prc_bank_ctrl
  import prc_pkg::*;
#(
  parameter int COEF_STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic set_start,
  input  logic set_reload,
  input  logic set_done,
  input  logic data_first,
  output logic active_bank,
  output logic shadow_bank,
  output logic set_ready,
  output logic guard_busy,
  output logic reload_done
);

  localparam int GUARD_CYCLES = LATENCY + 4;

  logic [COEF_STAGES-1:0] done_pipe;
  logic                   reload_pending;
  logic                   swap;
  logic [4:0]             guard_count;

  assign swap        = set_ready && (data_first || reload_pending);
  assign shadow_bank = !active_bank;
  assign guard_busy  = (guard_count != 5'd0);

  // Last write in flight to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pipe <= '0;
    end else begin
      done_pipe <= COEF_STAGES'({done_pipe, set_done});
    end
  end

  // Set state and swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank    <= 1'b0;
      set_ready      <= 1'b0;
      reload_pending <= 1'b0;
      reload_done    <= 1'b0;
      guard_count    <= '0;
    end else begin
      reload_done <= swap && reload_pending;
      if (swap) begin
        active_bank <= !active_bank;
        guard_count <= 5'(GUARD_CYCLES);
      end else if (guard_count != 5'd0) begin
        guard_count <= guard_count - 5'd1;
      end
      if (set_start || swap) begin
        set_ready <= 1'b0;
      end else if (done_pipe[COEF_STAGES-1]) begin
        set_ready <= 1'b1;
      end
      if (set_start) begin
        reload_pending <= set_reload;
      end else if (swap) begin
        reload_pending <= 1'b0;
      end
    end
  end

endmodule
