// CSI store: two 256 x 256 SRAMs holding one 512-bit channel record per group, shared by the parser, the ZF
// engine and the memory BIST. A parser write always takes the macros, and an engine read that meets it is not
// granted, so the engine retries it in the next cycle and never sees half of a record. While bist_mode is 1 the BIST
// port drives both macros and the functional ports wait.
module prc_csi_store (
  input  logic         clk,
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_grant,
  output logic [511:0] rd_data,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata_lo;
  logic [255:0] wdata_hi;

  assign rd_grant = rd_req && !wr_valid && !bist_mode;

  // Owner select
  always_comb begin
    if (bist_mode) begin
      ce       = bist_ce;
      we       = bist_we;
      addr     = bist_addr;
      wdata_lo = bist_wdata;
      wdata_hi = bist_wdata;
    end else begin
      ce       = wr_valid || rd_req;
      we       = wr_valid;
      addr     = wr_valid ? wr_addr : rd_addr;
      wdata_lo = wr_data[255:0];
      wdata_hi = wr_data[511:256];
    end
  end

  // Rows 0 and 1
  prc_sram_256x256 u_csi_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata_lo),
    .rdata (rd_data[255:0])
  );

  // Rows 2 and 3
  prc_sram_256x256 u_csi_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata_hi),
    .rdata (rd_data[511:256])
  );

endmodule
