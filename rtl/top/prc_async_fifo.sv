// Feedback FIFO from clk_fb to clk_bb
//
// Entries are flops written on the write clock and read through a multiplexer on the read clock, with the two
// pointers crossing in Gray code. A reset of either side empties both sides. Each reset pin also enters the other
// side through a reset synchronizer, so both sides stop writing and reading as soon as either pin is asserted, and
// the registered wr_space falls at the next write clock edge. Each side then raises a hold bit and keeps it until
// the other side echoes it back, so the other side has cleared its pointer before either side leaves reset,
// however short the pulse on the pin was.
module prc_async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 16
) (
  input  logic             scan_en,
  input  logic             test_mode,

  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_rst_pin_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_space,
  output logic             wr_in_reset,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_rst_pin_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_in_reset
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  // Reset handshake
  logic wr_hold;
  logic wr_echo;
  logic wr_bridge;
  logic rd_pin_at_wr_n;
  logic rd_hold_at_wr;
  logic rd_echo_at_wr;
  logic wr_clear;
  logic rd_hold;
  logic rd_echo;
  logic rd_bridge;
  logic wr_pin_at_rd_n;
  logic wr_hold_at_rd;
  logic wr_echo_at_rd;
  logic rd_clear;

  // Write side
  prc_reset_sync u_rd_pin_sync (
    .clk         (wr_clk),
    .rst_async_n (rd_rst_pin_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rd_pin_at_wr_n)
  );

  prc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rd_hold_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_hold),
    .sync_out (rd_hold_at_wr)
  );

  prc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rd_echo_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_echo),
    .sync_out (rd_echo_at_wr)
  );

  assign wr_clear = ~wr_rst_n | ~rd_pin_at_wr_n | wr_bridge | wr_hold | rd_hold_at_wr | rd_echo_at_wr;

  // The echo is taken from the synchronized hold one edge after that hold cleared the pointer, so an echo that
  // reaches the other side always means that this side is already empty. The bridge keeps this side in reset
  // from the other pin's release until the other side's hold arrives, which can come later after a short pulse.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_hold <= 1'b1;
      wr_echo <= 1'b1;
    end else begin
      if (rd_echo_at_wr) begin
        wr_hold <= 1'b0;
      end
      wr_echo <= rd_hold_at_wr;
    end

    if (!rd_pin_at_wr_n) begin
      wr_bridge <= 1'b1;
    end else if (!wr_rst_n || rd_hold_at_wr) begin
      wr_bridge <= 1'b0;
    end
  end

  // Read side
  prc_reset_sync u_wr_pin_sync (
    .clk         (rd_clk),
    .rst_async_n (wr_rst_pin_n),
    .test_mode   (test_mode),
    .rst_sync_n  (wr_pin_at_rd_n)
  );

  prc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_wr_hold_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_hold),
    .sync_out (wr_hold_at_rd)
  );

  prc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_wr_echo_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_echo),
    .sync_out (wr_echo_at_rd)
  );

  assign rd_clear = ~rd_rst_n | ~wr_pin_at_rd_n | rd_bridge | rd_hold | wr_hold_at_rd | wr_echo_at_rd;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_hold <= 1'b1;
      rd_echo <= 1'b1;
    end else begin
      if (wr_echo_at_rd) begin
        rd_hold <= 1'b0;
      end
      rd_echo <= wr_hold_at_rd;
    end

    if (!wr_pin_at_rd_n) begin
      rd_bridge <= 1'b1;
    end else if (!rd_rst_n || wr_hold_at_rd) begin
      rd_bridge <= 1'b0;
    end
  end

  // Write pointer
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic [PTR_BITS-1:0] full_gray;
  logic                wr_fire;
  logic                wr_ready;

  assign wr_fire = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + PTR_BITS'(wr_fire);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);
  assign full_gray = {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_space <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      wr_space <= (wr_gray_next != full_gray);
    end
  end

  // Writes and reads stop as soon as a reset asserts, since the reset condition is a gate of flops and of the
  // synchronized reset, which asserts without waiting for a clock edge. wr_space leaves without that gate, so a
  // ready built from it changes only at write clock edges.
  assign wr_ready = wr_space & ~wr_clear;
  assign wr_in_reset = wr_clear;

  // Read pointer
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                rd_fire;
  logic                rd_filled;

  assign rd_fire = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + PTR_BITS'(rd_fire);
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_filled <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      rd_filled <= (rd_gray_next != wr_gray_at_rd);
    end
  end

  assign rd_valid = rd_filled & ~rd_clear;
  assign rd_in_reset = rd_clear;

  // Pointer crossings. Each bit of a pointer is synchronized on its own, so the destination may sample some bits
  // before and some after a change. Only one bit of a Gray pointer changes per write or read, so every sample is
  // either the old or the new pointer, provided the bits reach the first stage with less than one destination
  // period of skew (max delay constraint on these nets).
  prc_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .rst_n    (~wr_clear),
    .async_in (rd_gray),
    .sync_out (rd_gray_at_wr)
  );

  prc_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .rst_n    (~rd_clear),
    .async_in (wr_gray),
    .sync_out (wr_gray_at_rd)
  );

  // Entries
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic entry_clk;

    prc_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_fire && (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  assign rd_data = entry[rd_binary[ADDR_BITS-1:0]];

endmodule
