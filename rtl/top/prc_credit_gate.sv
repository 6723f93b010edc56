// Credit gate for data groups entering the partitions.
// Each cycle the partitions' lanes retire LANES product slots and each data group costs 16, so the gate earns
// LANES credits per cycle up to CREDIT_CAP and spends 16 per group. A group may enter only while 16 or more are
// left, which keeps every group within its fixed-latency slot in the partition scheduler. The ingress registers
// stream ready a cycle ahead, so the gate tells it whether the credit after this cycle leaves room for a group
// in the next cycle (allow_idle) or for a second group right after one that enters next cycle (allow_spend).
module prc_credit_gate
  import prc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic enter,
  output logic allow_idle,
  output logic allow_spend
);

  localparam int CREDIT_BITS = $clog2(CREDIT_CAP + LANES + 1);

  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] earned;
  logic [CREDIT_BITS-1:0] credit_next;

  assign earned      = credit + CREDIT_BITS'(LANES) - (enter ? CREDIT_BITS'(16) : '0);
  assign credit_next = (earned > CREDIT_BITS'(CREDIT_CAP)) ? CREDIT_BITS'(CREDIT_CAP) : earned;

  // Room in the next cycle, after its LANES credits are earned
  assign allow_idle  = credit_next >= CREDIT_BITS'(16 - LANES);
  assign allow_spend = credit_next >= CREDIT_BITS'(32 - LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(CREDIT_CAP);
    end else begin
      credit <= credit_next;
    end
  end

  enter_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(enter && credit < CREDIT_BITS'(16)));

endmodule
