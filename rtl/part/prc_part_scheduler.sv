// Lane scheduler of the partition.
// Each vector needs 16 complex products (row m, column k at product index 4m + k), and the lanes take them back to
// back in product slots, LANES slots per lane cycle. One cycle before a lane cycle starts, the scheduler registers
// for every lane whether it is busy, which product it takes and whether that product belongs to the vector now
// arriving from the SRAM data register or to the one held in the fan-out. It also registers a short descriptor of
// the lane cycle (position of lane 0 in its vector, that vector's buffer entry, busy lane count) for the row sums.
//
// Fixed latency. Let r be the slots still owed to earlier vectors when a lane cycle starts. The lanes serve
// min(r + 16a, LANES) slots in it (a = 1 when a vector arrives), so r' = max(r + 16a - LANES, 0). The credit gate
// keeps x = CREDIT_CAP - credit by the same recurrence, five cycles earlier, and admits a vector only when
// x <= LANES - 1. Both start at 0, and r <= x holds from then on, because the recurrence is monotonic in r.
// Every arriving vector therefore finds r <= LANES - 1, and r is a multiple of g = gcd(16, LANES), so
// r <= LANES - g. The vector starts in its first lane cycle and ends in cycle (r + 15) / LANES after it:
//
//   LANES             5   6   7   8   9  10  11  12
//   g                 1   2   1   8   1   2   1   4
//   largest r         4   4   6   0   8   8  10   8
//   last lane cycle   3   3   3   1   2   2   2   1   (= SCHED_EDGES)
//
// So every vector reaches the output buffer by the same edge, and the output register is loaded exactly
// PART_DEPTH edges after the input register. tests/unit/part/schedule_check.py walks every state of gate and
// scheduler together for LANES 5 to 12, and vector_in_slot below fires if a vector would miss its slot.
module prc_part_scheduler
  import prc_pkg::*;
#(
  localparam int SLOTS        = 16 / LANE_GRAIN,
  localparam int LANE_SLOTS   = LANES / LANE_GRAIN,
  localparam int INDEX_BITS   = (SLOTS > 1) ? $clog2(SLOTS) : 1,
  localparam int COUNT_BITS   = $clog2(LANE_SLOTS + 1),
  localparam int ENTRY_BITS   = $clog2(ALIGN_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  arrive,

  output logic                  load_new,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_new,
  output logic [INDEX_BITS-1:0] lane_index [LANES],
  output logic [INDEX_BITS-1:0] cycle_position,
  output logic [ENTRY_BITS-1:0] cycle_entry,
  output logic [COUNT_BITS-1:0] cycle_count
);

  // Positions and counts below are in grains of LANE_GRAIN slots, so that synthesis sees the constant low bits.
  logic [INDEX_BITS-1:0] position;
  logic [ENTRY_BITS-1:0] entry;
  logic [INDEX_BITS:0]   owed;
  logic [INDEX_BITS+1:0] demand;
  logic [COUNT_BITS-1:0] count;
  logic [INDEX_BITS+1:0] advance;
  logic                  wrap;
  logic                  late;

  // Slots of this lane cycle
  assign owed    = (position == '0) ? '0 : (INDEX_BITS + 1)'(SLOTS) - (INDEX_BITS + 1)'(position);
  assign demand  = (INDEX_BITS + 2)'(owed) + (arrive ? (INDEX_BITS + 2)'(SLOTS) : '0);
  assign count   = (demand < (INDEX_BITS + 2)'(LANE_SLOTS)) ? COUNT_BITS'(demand) : COUNT_BITS'(LANE_SLOTS);
  assign advance = (INDEX_BITS + 2)'(position) + (INDEX_BITS + 2)'(count);
  assign wrap    = advance >= (INDEX_BITS + 2)'(SLOTS);

  // A vector must start in its first lane cycle and finish within SCHED_EDGES more.
  assign late = arrive && ((owed >= (INDEX_BITS + 1)'(LANE_SLOTS)) || (int'(owed) + SLOTS > LANE_SLOTS * (SCHED_EDGES + 1)));

  vector_in_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !late);

  // Schedule state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      entry    <= '0;
    end else begin
      position <= INDEX_BITS'(advance);
      if (wrap) begin
        entry <= (entry == ENTRY_BITS'(ALIGN_ENTRIES - 1)) ? '0 : entry + 1'b1;
      end
    end
  end

  // Lane cycle control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_new       <= 1'b0;
      lane_valid     <= '0;
      cycle_position <= '0;
      cycle_entry    <= '0;
      cycle_count    <= '0;
    end else begin
      load_new       <= arrive;
      cycle_position <= position;
      cycle_entry    <= entry;
      cycle_count    <= count;
      for (int i = 0; i < LANES; i++) begin
        lane_valid[i] <= (i / LANE_GRAIN) < int'(count);
      end
    end
  end

  // Product of each lane
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_new[i]   <= arrive && ((i / LANE_GRAIN) >= int'(owed));
      lane_index[i] <= position + INDEX_BITS'(i / LANE_GRAIN);
    end
  end

endmodule
