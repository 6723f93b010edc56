// Behavioural model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // A write replaces the whole word and also shows it on rd_out (write-through), because the macro's Liberty does
  // not say what the port reads during a write. With ce_in low the read port keeps its last value.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
