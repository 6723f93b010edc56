// Corner turn and the top-side input registers of the four partitions
//
// Partition p owns bin 4n+p of every stream, so its input vector takes 24 bits from each of the four stream
// beats. Every register that drives a partition input pin is here, one set per partition, so that the floorplan
// can place each set beside its own partition's pin edge. Nothing but wire lies between these registers and the
// pins. Coefficient writes pass one more register per partition on their way from the engine, so that no single
// engine register has to reach all four partitions in one cycle.
module prc_corner_turn
  import prc_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0]                rst_n,
  input  logic                      scan_en,

  // beat from the ingress
  input  logic                      beat_valid,
  input  logic                      beat_path,
  input  logic [7:0]                beat_group,
  input  logic                      beat_bank,
  input  logic [3:0][BEAT_BITS-1:0] beat_data,

  // coefficient broadcast, BIST start and partition reset
  input  logic                      coef_valid,
  input  logic                      coef_bank,
  input  logic [7:0]                coef_addr,
  input  logic [1:0]                coef_slice,
  input  logic [SLICE_BITS-1:0]     coef_data,
  input  logic                      bist_start,
  input  logic                      sequencer_rst_n,

  // partition input pins
  output logic [3:0]                part_in_valid,
  output logic [3:0][7:0]           part_in_group,
  output logic [3:0]                part_in_bank,
  output logic [3:0][BEAT_BITS-1:0] part_in_data,
  output logic [3:0]                part_coef_valid,
  output logic [3:0]                part_coef_bank,
  output logic [3:0][7:0]           part_coef_addr,
  output logic [3:0][1:0]           part_coef_slice,
  output logic [3:0][SLICE_BITS-1:0] part_coef_data,
  output logic [3:0]                part_bist_start,
  output logic [3:0]                part_rst_n
);

  logic functional;

  assign functional = beat_valid & ~beat_path;

  // Coefficient relay
  // These registers stay out of the part[p] scope, which the floorplan holds beside the pin edge, so that the
  // placer is free to put them between the engine and the partition.
  logic [3:0]                  relay_valid;
  logic [3:0]                  relay_bank;
  logic [3:0][7:0]             relay_addr;
  logic [3:0][1:0]             relay_slice;
  logic [3:0][SLICE_BITS-1:0]  relay_data;

  for (genvar p = 0; p < 4; p++) begin : relay
    logic                  coef_clk;
    logic                  coef_valid_q;
    logic                  coef_bank_q;
    logic [7:0]            coef_addr_q;
    logic [1:0]            coef_slice_q;
    logic [SLICE_BITS-1:0] coef_data_q;

    prc_clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (coef_valid),
      .scan_en   (scan_en),
      .gated_clk (coef_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        coef_valid_q <= 1'b0;
      end else begin
        coef_valid_q <= coef_valid;
      end
    end

    always_ff @(posedge coef_clk) begin
      coef_bank_q <= coef_bank;
      coef_addr_q <= coef_addr;
      coef_slice_q <= coef_slice;
      coef_data_q <= coef_data;
    end

    assign relay_valid[p] = coef_valid_q;
    assign relay_bank[p] = coef_bank_q;
    assign relay_addr[p] = coef_addr_q;
    assign relay_slice[p] = coef_slice_q;
    assign relay_data[p] = coef_data_q;
  end

  for (genvar p = 0; p < 4; p++) begin : part
    logic [BEAT_BITS-1:0] vector;
    logic                 beat_clk;
    logic                 coef_clk;

    // Bin 4n+p of stream k
    for (genvar k = 0; k < 4; k++) begin : bin
      assign vector[BIN_BITS*k +: BIN_BITS] = beat_data[k][BIN_BITS*p +: BIN_BITS];
    end

    prc_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (functional),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    prc_clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (relay_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (coef_clk)
    );

    logic                  in_valid_q;
    logic                  coef_valid_q;
    logic                  bist_start_q;
    logic                  rst_n_q;
    logic [7:0]            in_group_q;
    logic                  in_bank_q;
    logic [BEAT_BITS-1:0]  in_data_q;
    logic                  coef_bank_q;
    logic [7:0]            coef_addr_q;
    logic [1:0]            coef_slice_q;
    logic [SLICE_BITS-1:0] coef_data_q;

    // Control registers
    always_ff @(posedge clk) begin
      if (!rst_n[p]) begin
        in_valid_q <= 1'b0;
        coef_valid_q <= 1'b0;
        bist_start_q <= 1'b0;
        rst_n_q <= 1'b0;
      end else begin
        in_valid_q <= functional;
        coef_valid_q <= relay_valid[p];
        bist_start_q <= bist_start;
        rst_n_q <= sequencer_rst_n;
      end
    end

    // Vector registers
    always_ff @(posedge beat_clk) begin
      in_group_q <= beat_group;
      in_bank_q <= beat_bank;
      in_data_q <= vector;
    end

    // Coefficient registers
    always_ff @(posedge coef_clk) begin
      coef_bank_q <= relay_bank[p];
      coef_addr_q <= relay_addr[p];
      coef_slice_q <= relay_slice[p];
      coef_data_q <= relay_data[p];
    end

    // Pins
    assign part_in_valid[p] = in_valid_q;
    assign part_in_group[p] = in_group_q;
    assign part_in_bank[p] = in_bank_q;
    assign part_in_data[p] = in_data_q;
    assign part_coef_valid[p] = coef_valid_q;
    assign part_coef_bank[p] = coef_bank_q;
    assign part_coef_addr[p] = coef_addr_q;
    assign part_coef_slice[p] = coef_slice_q;
    assign part_coef_data[p] = coef_data_q;
    assign part_bist_start[p] = bist_start_q;
    assign part_rst_n[p] = rst_n_q;
  end

endmodule
