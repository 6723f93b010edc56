// Output alignment of the partition.
// Rows of a vector finish over up to SCHED_EDGES + 1 lane cycles, so each vector gets an entry of four rows in a
// small buffer, filled as its rows finish. The output register takes the whole entry exactly PART_DEPTH edges
// after the vector was captured at the input register, when its last row has just been written.
module prc_part_align
  import prc_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(ALIGN_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_test,

  input  logic                  load_new,
  input  logic [3:0]            row_write,
  input  logic [ENTRY_BITS-1:0] row_entry [4],
  input  logic [23:0]           row_data [4],

  output logic                  out_valid,
  output logic [95:0]           out_data
);

  // load_new marks a vector two edges after the input register.
  localparam int PENDING = PART_DEPTH - 3;

  logic [PENDING-1:0]    pending;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [95:0]           entry_rows [ALIGN_ENTRIES];
  logic                  out_clk;

  // Vector timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= '0;
      out_valid  <= 1'b0;
      read_entry <= '0;
    end else begin
      pending   <= {pending[PENDING-2:0], load_new};
      out_valid <= pending[PENDING-1];
      if (pending[PENDING-1]) begin
        read_entry <= (read_entry == ENTRY_BITS'(ALIGN_ENTRIES - 1)) ? '0 : read_entry + 1'b1;
      end
    end
  end

  // Row buffer
  for (genvar e = 0; e < ALIGN_ENTRIES; e++) begin : gen_entry
    for (genvar m = 0; m < 4; m++) begin : gen_row
      logic        row_clk;
      logic [23:0] row_value;

      prc_clock_gate u_gate (
        .clk       (clk),
        .enable    (row_write[m] && row_entry[m] == ENTRY_BITS'(e)),
        .scan_en   (gate_test),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_value <= row_data[m];
      end

      assign entry_rows[e][24 * m +: 24] = row_value;
    end
  end

  // Output register
  prc_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (pending[PENDING-1]),
    .scan_en   (gate_test),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int e = 0; e < ALIGN_ENTRIES; e++) begin
      if (read_entry == ENTRY_BITS'(e)) begin
        out_data <= entry_rows[e];
      end
    end
  end

endmodule
