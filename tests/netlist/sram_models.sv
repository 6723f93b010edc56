// SRAM macros of the netlists: the testbench's behavioural models with a watch on their read port
`timescale 1ns/1ps

// Reads of every SRAM, and an optional stuck-at-0 bit in one word of one of them
module netlist_sram_watch #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] array_out,
  output logic [WIDTH-1:0] rd_out
);
  import netlist_pkg::*;

  int    index;
  bit    faulty;
  int    fault_word;
  int    fault_bit;
  string pattern;
  logic  on_fault_word;
  logic  read_pending;
  logic [7:0] read_address;

  // The path is the macro's own instance, one level up. The default fault word, 37, lies above the 16 groups
  // that the tap run sends, so only the memory test reads it.
  initial begin
    string path;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 9);
    index = add_sram(path);
    faulty = 0;
    on_fault_word = 1'b0;
    read_pending = 1'b0;
    if ($value$plusargs("sram_fault=%s", pattern) && path_matches(path, pattern)) begin
      if (!$value$plusargs("sram_fault_word=%d", fault_word))
        fault_word = 37;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
        fault_bit = 5;
      faulty = 1;
      fault_claims++;
      $display("fault: bit %0d of word %0d of %s stuck at 0", fault_bit, fault_word, path);
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      on_fault_word <= faulty && addr_in == fault_word;
      read_pending <= we_in === 1'b0;
      read_address <= addr_in;
    end else begin
      read_pending <= 1'b0;
    end
  end

  // March C- reads every word as solid 0 and as solid 1, which functional data hardly ever is
  always @(negedge clk) begin
    if (read_pending === 1'b1 && !$isunknown(read_address)) begin
      if (array_out === '0)
        sram_read_zeros[index][read_address] = 1'b1;
      if (array_out === '1)
        sram_read_ones[index][read_address] = 1'b1;
    end
  end

  assign rd_out = on_fault_word === 1'b1 ? array_out & ~(WIDTH'(1) << fault_bit) : array_out;

endmodule

// The partition's SRAMs, on VDD_PRC, lose their words when the rail goes down
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  wire [127:0] array_out;
  wire         on = netlist_pkg::rail_on;

  fakeram_256x128_array u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (array_out)
  );

  netlist_sram_watch #(.WIDTH(128)) u_watch (
    .clk       (clk),
    .ce_in     (ce_in),
    .we_in     (we_in),
    .addr_in   (addr_in),
    .array_out (array_out),
    .rd_out    (rd_out)
  );

  always @(negedge on) begin
    for (int word = 0; word < 256; word++)
      u_array.mem[word] = 'x;
    u_array.rd_out = 'x;
  end

endmodule

// The CSI SRAMs are on VDD and keep their words
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  wire [255:0] array_out;

  fakeram7_256x256_array u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (array_out)
  );

  netlist_sram_watch #(.WIDTH(256)) u_watch (
    .clk       (clk),
    .ce_in     (ce_in),
    .we_in     (we_in),
    .addr_in   (addr_in),
    .array_out (array_out),
    .rd_out    (rd_out)
  );

  // They start with arbitrary words, as at power-on. A reload computes every group, also those that the host
  // never wrote, and X words there would reach the engine's registers.
  initial begin
    for (int word = 0; word < 256; word++)
      for (int part = 0; part < 8; part++)
        u_array.mem[word][32 * part +: 32] = $urandom();
  end

endmodule
