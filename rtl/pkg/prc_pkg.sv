// Sizing and latency constants shared by the top and the partition
package prc_pkg;

  // Complex multiply-accumulate lanes per partition (5 to 12)
  localparam int LANES = 12;

  // Edges the lane schedule spreads a vector's 16 products over
  localparam int SCHED_EDGES = (LANES == 8 || LANES == 12) ? 1 : (LANES >= 9) ? 2 : 3;

  // Stream input to chain output, in clk_bb edges
  localparam int LATENCY = 12 + SCHED_EDGES;

  // Partition input register to partition output register
  localparam int PART_DEPTH = LATENCY - 4;

  // Credit gate depth
  localparam int CREDIT_CAP = 16 + LANES - 1;

  // Partition schedule: product slots move in grains of gcd(16, LANES), a lane cycle holds parts of at most
  // ROW_UNITS matrix rows, and the output buffer keeps one entry per vector in the spread window
  localparam int LANE_GRAIN    = (LANES % 8 == 0) ? 8 : (LANES % 4 == 0) ? 4 : (LANES % 2 == 0) ? 2 : 1;
  localparam int ROW_UNITS     = (LANES + 3) / 4 + 1;
  localparam int ALIGN_ENTRIES = SCHED_EDGES + 1;

  // Beat and coefficient formats
  localparam int BIN_BITS   = 24;
  localparam int BEAT_BITS  = 96;
  localparam int COEF_BITS  = 384;
  localparam int SLICE_BITS = 128;
  localparam int GROUPS     = 256;

  // Block kinds
  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_GUARD    = 2'd2;

endpackage
