// Behavioural model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  localparam FAULT_WORD = 8'd200;
  localparam FAULT_BIT  = 77;

  reg [127:0] mem [0:255];
  reg [127:0] fault_mask;
  reg [127:0] fault_set;
  integer     fault_value;

  // Planted fault for the memory test
  // +sram_fault=PARTITION +sram_fault_ram=NAME make one cell of word FAULT_WORD read 0 in the instance whose
  // hierarchical name contains both strings. Backslashes and spaces are left out of the name first, so that the
  // escaped instance names of a netlist match as well; a flattened netlist renames the levels between the
  // partition and the SRAM (u_store becomes u_u_store), which is why the two parts are matched apart. The mask
  // acts on reads, so it also holds in a memory that a netlist run fills at the start. +sram_fault_value=1 makes
  // the cell read 1 instead.
  reg [8*64-1:0]  fault_partition;
  reg [8*64-1:0]  fault_ram;
  reg [8*320-1:0] written_name;
  reg [8*320-1:0] instance_name;
  integer         name_length;
  integer         k;

  function name_contains(input [8*64-1:0] part);
    integer part_length;
    integer offset;
    integer j;
    begin
      part_length = 0;
      for (j = 0; j < 64; j = j + 1)
        if (part[8*j +: 8] != 8'd0)
          part_length = j + 1;
      name_contains = 1'b0;
      for (offset = 0; offset + part_length <= name_length; offset = offset + 1)
        if (part_length > 0 && (instance_name[8*offset +: 8*64] << (8*(64 - part_length))) ==
                               (part << (8*(64 - part_length))))
          name_contains = 1'b1;
    end
  endfunction

  initial begin
    fault_mask = 128'd0;
    fault_set = 128'd0;
    fault_value = 0;
    written_name = 0;
    instance_name = 0;
    name_length = 0;
    k = 0;
    if ($value$plusargs("sram_fault_value=%d", fault_value) && fault_value != 0)
      fault_set = ~128'd0;
    fault_partition = 0;
    fault_ram = 0;
    if ($value$plusargs("sram_fault=%s", fault_partition) && $value$plusargs("sram_fault_ram=%s", fault_ram)) begin
      $sformat(written_name, "%m");
      instance_name = 0;
      name_length = 0;
      for (k = 319; k >= 0; k = k - 1)
        if (written_name[8*k +: 8] != 8'd0 && written_name[8*k +: 8] != "\\" && written_name[8*k +: 8] != " ") begin
          instance_name = {instance_name[8*319-1:0], written_name[8*k +: 8]};
          name_length = name_length + 1;
        end
      if (name_contains(fault_partition) && name_contains(fault_ram))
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
