// Stream ingress, join and block tracking
//
// Each stream has one holding register (edge 0), and a group is complete once all four hold a beat. A complete
// group always leaves on the next edge, to the corner turn or the pass-through line, so an accepted group is never
// held back. Path, map, beat number and credit of a group are settled from registers in the cycle it leaves, and
// the stream pins reach only the holding registers and the ready register. Ready also waits for credit, planned a
// cycle ahead by the credit gate. The ready register takes the synchronized reset, and the rest of the ingress a
// copy one edge later, so a beat that ready admits at the first edge of a reset is taken by running logic.
module prc_ingress
  import prc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ready_rst_n,
  input  logic                      scan_en,

  // streams
  input  logic [3:0][BEAT_BITS-1:0] stream_data,
  input  logic [3:0]                stream_valid,
  input  logic                      lead_first,
  input  logic                      lead_last,
  input  logic [1:0]                lead_kind,
  output logic [3:0]                stream_ready,

  // power sequencer and configuration
  input  logic                      bypass,
  input  logic [7:0]                spatial_map,
  output logic                      block_open,

  // bank control
  input  logic                      active_bank,
  input  logic                      set_ready,
  output logic                      swap,

  // beat leaving the holding registers
  output logic                      beat_valid,
  output logic [3:0][BEAT_BITS-1:0] beat_data,
  output logic                      beat_first,
  output logic                      beat_last,
  output logic [1:0]                beat_kind,
  output logic                      beat_path,
  output logic [7:0]                beat_group,
  output logic                      beat_bank,
  output logic [7:0]                beat_map
);

  localparam logic [7:0] IDENTITY_MAP = 8'hE4;

  logic [3:0]  held;
  logic [3:0]  ready_q;
  logic        lead_first_q;
  logic        lead_last_q;
  logic [1:0]  lead_kind_q;
  logic        bypass_q;
  logic        open_q;
  logic        path_q;
  logic [7:0]  map_q;
  logic [7:0]  count_q;

  // Join
  logic       fire;
  logic [3:0] accept;
  logic [3:0] next_held;

  assign fire = &held;
  assign accept = stream_valid & ready_q;
  assign next_held = (held & {4{~fire}}) | accept;

  // Holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      lead_first_q <= 1'b0;
      lead_last_q <= 1'b0;
      lead_kind_q <= KIND_DATA;
    end else begin
      held <= next_held;
      if (accept[0]) begin
        lead_first_q <= lead_first;
        lead_last_q <= lead_last;
        lead_kind_q <= lead_kind;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : stream
    logic                 stream_clk;
    logic [BEAT_BITS-1:0] data_q;

    prc_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept[k]),
      .scan_en   (scan_en),
      .gated_clk (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      data_q <= stream_data[k];
    end

    assign beat_data[k] = data_q;
  end

  // Block of the leaving group. A group leaves exactly one cycle after it completed, so bypass_q is the bypass of
  // its completion cycle, from which its credit was planned.
  logic       start;
  logic       path;
  logic [7:0] map;

  assign start = lead_first_q | ~open_q;
  assign path = start ? (lead_kind_q != KIND_DATA) | bypass_q : path_q;
  assign map = start ? (bypass_q ? IDENTITY_MAP : spatial_map) : map_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_q <= 1'b1;
      open_q <= 1'b0;
      path_q <= 1'b1;
      map_q <= IDENTITY_MAP;
      count_q <= '0;
    end else begin
      bypass_q <= bypass;
      if (fire) begin
        open_q <= ~lead_last_q;
        path_q <= path;
        map_q <= map;
        count_q <= beat_group + 8'd1;
      end
    end
  end

  // Open block as seen after the group that completed last
  assign block_open = fire ? ~lead_last_q : open_q;

  // Kind of a group completing in this cycle, which leaves next cycle
  logic       next_first;
  logic [1:0] next_kind;
  logic       next_functional;

  assign next_first = (held[0] & ~fire) ? lead_first_q : lead_first;
  assign next_kind = (held[0] & ~fire) ? lead_kind_q : lead_kind;
  assign next_functional = (next_first | ~block_open) ? (next_kind == KIND_DATA) & ~bypass : ~(fire ? path : path_q);

  // Credit gate. It counts a data group as it leaves, and tells whether a data group completing next cycle could
  // leave within the credit, both when next cycle spends credit and when it does not.
  logic enter;
  logic allow_idle;
  logic allow_spend;

  assign enter = fire & ~path;

  prc_credit_gate u_credit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enter       (enter),
    .allow_idle  (allow_idle),
    .allow_spend (allow_spend)
  );

  // Ready register. A stream is ready next cycle if its register will be free or emptying, and a data group
  // completing then could leave within the credit. This is asked of every group, because the kind of a beat is
  // not known before it arrives, but in bypass no group spends credit and the check costs nothing. The stream
  // pins only pick between terms that come from registers.
  logic fire_next;
  logic allow_after;

  assign fire_next = &next_held;
  assign allow_after = next_functional ? allow_spend : allow_idle;

  // Each ready pin is this register's output with no gate after it. It clears at the first edge after the reset
  // pin falls, while the holding registers still run, and on release it is loaded at their last reset edge, so
  // the first beat that it admits meets running logic.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= '0;
    end else if (fire_next) begin
      ready_q <= {4{allow_after}};
    end else begin
      ready_q <= ~next_held & {4{allow_idle}};
    end
  end

  assign stream_ready = ready_q;

  // Bank swap at the first beat of a functional block. The beat itself already carries the new bank, which the
  // bank control selects on the same edge.
  assign swap = fire & start & ~path;
  assign beat_bank = active_bank ^ (swap & set_ready);

  // Beat outputs
  assign beat_valid = fire;
  assign beat_first = lead_first_q;
  assign beat_last = lead_last_q;
  assign beat_kind = lead_kind_q;
  assign beat_path = path;
  assign beat_group = start ? 8'd0 : count_q;
  assign beat_map = map;

endmodule
