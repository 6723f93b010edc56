// Precoder partition, hardened once and placed four times.
// A vector of four input samples reads its group's 4 x 4 precoder from the active bank, and the LANES complex
// multiply lanes take its 16 products back to back with its neighbours. Row sums, rounding and saturation give
// the four outputs, which leave exactly PART_DEPTH edges after the input register whatever the arrival pattern
// allowed by the credit gate. Coefficient writes fill the shadow bank, and a March C- engine tests the SRAMs.
module prc_partition
  import prc_pkg::*;
(
  input  logic         clk_bb,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [7:0]   in_group,
  input  logic         in_bank,
  input  logic [95:0]  in_data,

  output logic         out_valid,
  output logic [95:0]  out_data,

  input  logic         coef_valid,
  input  logic         coef_bank,
  input  logic [7:0]   coef_addr,
  input  logic [1:0]   coef_slice,
  input  logic [127:0] coef_data,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int INDEX_BITS = $clog2(16 / LANE_GRAIN);
  localparam int COUNT_BITS = $clog2(LANES / LANE_GRAIN + 1);
  localparam int ENTRY_BITS = $clog2(ALIGN_ENTRIES);
  localparam int SUM_BITS   = 27;

  logic                       reset_n;
  logic                       gate_test;
  logic                       vector_valid;
  logic [7:0]                 vector_group;
  logic                       vector_bank;
  logic [95:0]                vector_data;
  logic                       vector_valid_p1;
  logic                       vector_bank_p1;
  logic                       write_valid;
  logic                       write_bank;
  logic [7:0]                 write_addr;
  logic [1:0]                 write_slice;
  logic [127:0]               write_data;
  logic                       bist_run;
  logic [5:0]                 bist_select;
  logic [COEF_BITS-1:0]       word;
  logic                       load_new;
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0]           lane_new;
  logic [INDEX_BITS-1:0]      lane_index [LANES];
  logic [INDEX_BITS-1:0]      cycle_position;
  logic [ENTRY_BITS-1:0]      cycle_entry;
  logic [COUNT_BITS-1:0]      cycle_count;
  logic [LANES-1:0]           operand_valid;
  logic [23:0]                operand_coef_high [LANES];
  logic [23:0]                operand_coef_low [LANES];
  logic [23:0]                operand_sample [LANES];
  logic [24:0]                product_re [LANES];
  logic [24:0]                product_im [LANES];
  logic signed [SUM_BITS-1:0] unit_re [ROW_UNITS];
  logic signed [SUM_BITS-1:0] unit_im [ROW_UNITS];
  logic [3:0]                 row_done;
  logic [1:0]                 row_unit [4];
  logic [ENTRY_BITS-1:0]      row_entry [4];
  logic [23:0]                row_data [4];

  // Reset pin register. The reset reaches some 400 flops, which would otherwise share the half period left at
  // the pin. The logic therefore leaves reset one cycle after rst_n rises, and vectors and coefficient writes
  // are accepted from the second cycle after it. The power sequencer sends nothing for thousands of cycles after
  // the release, so the extra cycle costs nothing.
  always_ff @(posedge clk_bb) begin
    reset_n <= rst_n;
  end

  // Every clock gate is open in test mode, so capture clocks every flop whatever the enables hold.
  assign gate_test = scan_en | test_mode;

  // Chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // Pin registers
  prc_part_input u_input (
    .clk             (clk_bb),
    .rst_n           (reset_n),
    .in_valid        (in_valid),
    .in_group        (in_group),
    .in_bank         (in_bank),
    .in_data         (in_data),
    .coef_valid      (coef_valid),
    .coef_bank       (coef_bank),
    .coef_addr       (coef_addr),
    .coef_slice      (coef_slice),
    .coef_data       (coef_data),
    .bist_start      (bist_start),
    .vector_valid    (vector_valid),
    .vector_group    (vector_group),
    .vector_bank     (vector_bank),
    .vector_data     (vector_data),
    .vector_valid_p1 (vector_valid_p1),
    .vector_bank_p1  (vector_bank_p1),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_slice     (write_slice),
    .write_data      (write_data),
    .bist_run        (bist_run),
    .bist_select     (bist_select)
  );

  // Coefficient store and memory test
  prc_part_coef_store u_store (
    .clk           (clk_bb),
    .rst_n         (reset_n),
    .gate_test     (gate_test),
    .read_valid    (vector_valid),
    .read_group    (vector_group),
    .read_bank     (vector_bank),
    .read_valid_p1 (vector_valid_p1),
    .read_bank_p1  (vector_bank_p1),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_slice   (write_slice),
    .write_data    (write_data),
    .bist_run      (bist_run),
    .bist_select   (bist_select),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .word          (word)
  );

  // Lane schedule
  prc_part_scheduler u_scheduler (
    .clk            (clk_bb),
    .rst_n          (reset_n),
    .arrive         (vector_valid_p1),
    .load_new       (load_new),
    .lane_valid     (lane_valid),
    .lane_new       (lane_new),
    .lane_index     (lane_index),
    .cycle_position (cycle_position),
    .cycle_entry    (cycle_entry),
    .cycle_count    (cycle_count)
  );

  // Fan-out to the lanes
  prc_part_fanout u_fanout (
    .clk               (clk_bb),
    .rst_n             (reset_n),
    .gate_test         (gate_test),
    .vector_valid      (vector_valid),
    .vector_valid_p1   (vector_valid_p1),
    .vector_data       (vector_data),
    .word              (word),
    .load_new          (load_new),
    .lane_valid        (lane_valid),
    .lane_new          (lane_new),
    .lane_index        (lane_index),
    .operand_valid     (operand_valid),
    .operand_coef_high (operand_coef_high),
    .operand_coef_low  (operand_coef_low),
    .operand_sample    (operand_sample)
  );

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    prc_part_lane u_lane (
      .clk               (clk_bb),
      .rst_n             (reset_n),
      .gate_test         (gate_test),
      .operand_valid     (operand_valid[i]),
      .operand_coef_high (operand_coef_high[i]),
      .operand_coef_low  (operand_coef_low[i]),
      .operand_sample    (operand_sample[i]),
      .product_re        (product_re[i]),
      .product_im        (product_im[i])
    );
  end

  // Row sums, rounding and output alignment
  prc_part_row_sum u_row_sum (
    .clk            (clk_bb),
    .rst_n          (reset_n),
    .gate_test      (gate_test),
    .cycle_position (cycle_position),
    .cycle_entry    (cycle_entry),
    .cycle_count    (cycle_count),
    .product_re     (product_re),
    .product_im     (product_im),
    .unit_re        (unit_re),
    .unit_im        (unit_im),
    .row_done       (row_done),
    .row_unit       (row_unit),
    .row_entry      (row_entry)
  );

  prc_part_round u_round (
    .unit_re  (unit_re),
    .unit_im  (unit_im),
    .row_unit (row_unit),
    .row_data (row_data)
  );

  prc_part_align u_align (
    .clk       (clk_bb),
    .rst_n     (reset_n),
    .gate_test (gate_test),
    .load_new  (load_new),
    .row_write (row_done),
    .row_entry (row_entry),
    .row_data  (row_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

endmodule
