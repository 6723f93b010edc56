// Pin registers of the partition inputs, and the one-cycle delay of the vector control.
// bist_start is registered once for the March engine and once for the pin multiplexers of each SRAM, because
// a single flop would drive some 800 selects spread over all six macros.
module prc_part_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [7:0]   in_group,
  input  logic         in_bank,
  input  logic [95:0]  in_data,
  input  logic         coef_valid,
  input  logic         coef_bank,
  input  logic [7:0]   coef_addr,
  input  logic [1:0]   coef_slice,
  input  logic [127:0] coef_data,
  input  logic         bist_start,

  output logic         vector_valid,
  output logic [7:0]   vector_group,
  output logic         vector_bank,
  output logic [95:0]  vector_data,
  output logic         vector_valid_p1,
  output logic         vector_bank_p1,
  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [1:0]   write_slice,
  output logic [127:0] write_data,
  output logic         bist_run,
  output logic [5:0]   bist_select
);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid    <= 1'b0;
      vector_valid_p1 <= 1'b0;
      write_valid     <= 1'b0;
      bist_run        <= 1'b0;
      bist_select     <= '0;
    end else begin
      vector_valid    <= in_valid;
      vector_valid_p1 <= vector_valid;
      write_valid     <= coef_valid;
      bist_run        <= bist_start;
      bist_select     <= {6{bist_start}};
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    vector_group   <= in_group;
    vector_bank    <= in_bank;
    vector_data    <= in_data;
    vector_bank_p1 <= vector_bank;
    write_bank     <= coef_bank;
    write_addr     <= coef_addr;
    write_slice    <= coef_slice;
    write_data     <= coef_data;
  end

endmodule
