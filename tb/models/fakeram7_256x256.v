// Behavioural model of the 256 x 256 single-port SRAM macro
module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  localparam FAULT_WORD = 8'd200;
  localparam FAULT_BIT  = 77;

  reg [255:0] mem [0:255];

  // Planted fault for the memory test
  // +csi_fault=NAME makes one cell of word FAULT_WORD read 0 in the instance whose hierarchical name contains NAME
  // (u_csi_lo or u_csi_hi), and +sram_fault_value=1 makes it read 1. Backslashes and spaces are left out of the
  // name first, so that the escaped names of a netlist match as well.
  reg [255:0]     fault_mask;
  reg [255:0]     fault_set;
  integer         fault_value;
  reg [8*64-1:0]  fault_name;
  reg [8*320-1:0] written_name;
  reg [8*320-1:0] own_name;
  integer         own_length;
  integer         fault_length;
  integer         i;

  // Every variable gets a value at the start, so that a four-state run shows no unknown in the model.
  initial begin
    fault_mask = 256'd0;
    fault_set = 256'd0;
    fault_value = 0;
    fault_name = 0;
    written_name = 0;
    own_name = 0;
    own_length = 0;
    fault_length = 0;
    i = 0;
    if ($value$plusargs("sram_fault_value=%d", fault_value) && fault_value != 0)
      fault_set = ~256'd0;
    if ($value$plusargs("csi_fault=%s", fault_name)) begin
      $sformat(written_name, "%m");
      own_name = 0;
      own_length = 0;
      for (i = 319; i >= 0; i = i - 1)
        if (written_name[8*i +: 8] != 8'd0 && written_name[8*i +: 8] != "\\" && written_name[8*i +: 8] != " ") begin
          own_name = {own_name[8*319-1:0], written_name[8*i +: 8]};
          own_length = own_length + 1;
        end
      fault_length = 0;
      for (i = 0; i < 64; i = i + 1)
        if (fault_name[8*i +: 8] != 8'd0)
          fault_length = i + 1;
      for (i = 0; i + fault_length <= own_length; i = i + 1)
        if (fault_length > 0 && (own_name[8*i +: 8*64] << (8*(64 - fault_length))) ==
                                (fault_name << (8*(64 - fault_length))))
          fault_mask[FAULT_BIT] = 1'b1;
    end
  end

  // A write replaces the whole word and also shows it on rd_out (write-through), because the macro's Liberty does
  // not say what the port reads during a write. With ce_in low the read port keeps its last value.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else if (addr_in == FAULT_WORD) begin
        rd_out <= (mem[addr_in] & ~fault_mask) | (fault_set & fault_mask);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
