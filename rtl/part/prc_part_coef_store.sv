// Coefficient store of the partition.
// Six 256 x 128 SRAMs hold two banks of one 384-bit precoder word per group, slice s of bank b in u_sram_b<b>_s<s>.
// A vector reads all three slices of its bank at its group address, and the word is registered after the bank
// multiplexer. Coefficient writes go to one slice of the shadow bank. While bist_run is high the March engine
// drives every SRAM pin instead.
module prc_part_coef_store
  import prc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_test,

  input  logic                 read_valid,
  input  logic [7:0]           read_group,
  input  logic                 read_bank,
  input  logic                 read_valid_p1,
  input  logic                 read_bank_p1,

  input  logic                 write_valid,
  input  logic                 write_bank,
  input  logic [7:0]           write_addr,
  input  logic [1:0]           write_slice,
  input  logic [127:0]         write_data,

  input  logic                 bist_run,
  input  logic [5:0]           bist_select,
  output logic                 bist_done,
  output logic                 bist_fail,

  output logic [COEF_BITS-1:0] word
);

  localparam int SRAMS = 6;

  logic [SRAMS-1:0]            read_request;
  logic [SRAMS-1:0]            write_request;
  logic [SRAMS-1:0]            sram_ce;
  logic [SRAMS-1:0]            sram_we;
  logic [SRAMS-1:0][7:0]       sram_addr;
  logic [SRAMS-1:0][127:0]     sram_wdata;
  logic [SRAMS-1:0][127:0]     sram_rdata;
  logic [SRAMS-1:0]            march_ce;
  logic [SRAMS-1:0]            march_we;
  logic [SRAMS-1:0][7:0]       march_addr;
  logic [SRAMS-1:0][127:0]     march_wdata;
  logic                        word_clk;
  logic [SRAMS-1:0]            sram_clk;

  // Functional requests; SRAM k is bank k / 3, slice k % 3
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      read_request[k]  = read_valid && (read_bank == 1'(k / 3));
      write_request[k] = write_valid && (write_bank == 1'(k / 3)) && (write_slice == 2'(k % 3));
    end
  end

  // A shadow-bank write never meets an active-bank read; should it happen, the write wins.
  for (genvar k = 0; k < SRAMS; k++) begin : gen_check
    read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(!bist_run && read_request[k] && write_request[k]));
  end

  // SRAM pins
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      if (bist_select[k]) begin
        sram_ce[k]    = march_ce[k];
        sram_we[k]    = march_we[k];
        sram_addr[k]  = march_addr[k];
        sram_wdata[k] = march_wdata[k];
      end else begin
        sram_ce[k]    = read_request[k] || write_request[k];
        sram_we[k]    = write_request[k];
        sram_addr[k]  = write_request[k] ? write_addr : read_group;
        sram_wdata[k] = write_data;
      end
    end
  end

  // SRAM clocks
  // The macro's view charges the same energy on every clock edge, accessed or not, so each SRAM is clocked only
  // in the cycles in which its chip enable is high. With the enable low the macro keeps its read port and its
  // contents, so the gate changes nothing at its pins.
  for (genvar k = 0; k < SRAMS; k++) begin : gen_sram_gate
    prc_clock_gate u_gate (
      .clk       (clk),
      .enable    (sram_ce[k]),
      .scan_en   (gate_test),
      .gated_clk (sram_clk[k])
    );
  end

  prc_sram_256x128 u_sram_b0_s0 (
    .clk   (sram_clk[0]),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  prc_sram_256x128 u_sram_b0_s1 (
    .clk   (sram_clk[1]),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  prc_sram_256x128 u_sram_b0_s2 (
    .clk   (sram_clk[2]),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  prc_sram_256x128 u_sram_b1_s0 (
    .clk   (sram_clk[3]),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  prc_sram_256x128 u_sram_b1_s1 (
    .clk   (sram_clk[4]),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (sram_wdata[4]),
    .rdata (sram_rdata[4])
  );

  prc_sram_256x128 u_sram_b1_s2 (
    .clk   (sram_clk[5]),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (sram_wdata[5]),
    .rdata (sram_rdata[5])
  );

  // SRAM data register
  prc_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (read_valid_p1),
    .scan_en   (gate_test),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int s = 0; s < 3; s++) begin
      word[128 * s +: 128] <= read_bank_p1 ? sram_rdata[3 + s] : sram_rdata[s];
    end
  end

  // Memory test, straight from the macro outputs
  prc_march #(
    .DATA_WIDTH   (128),
    .ADDR_WIDTH   (8),
    .MEMORIES     (SRAMS),
    .READ_LATENCY (1)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_run),
    .done      (bist_done),
    .fail      (bist_fail),
    .busy      (),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (sram_rdata)
  );

endmodule
