// A partition whose rail is off: it loads nothing and every output is unknown
module prc_partition (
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

  assign out_valid = 1'bx;
  assign out_data = 'x;
  assign bist_done = 1'bx;
  assign bist_fail = 1'bx;
  assign scan_out = 'x;

endmodule
