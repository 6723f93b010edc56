// Stream ingress, join and block tracking
//
// Each stream has one holding register, and a group is complete in the cycle in which the last of the four beats
// is accepted (edge 0). A complete group always leaves on the next edge, to the corner turn or the pass-through
// line, so the holding registers never stall a group that has been accepted. Ready is a function of registers
// only: a stream may accept when its register is free or emptying, and, outside bypass, when the credit gate has
// a vector's worth of credit, because the block kind of the next beat is not known before it arrives. Path, map
// and beat number are fixed when a group completes, from stream 0's first, last and kind.
module prc_ingress
  import prc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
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
  logic        running;
  logic        lead_first_q;
  logic        lead_last_q;
  logic [1:0]  lead_kind_q;
  logic        open_q;
  logic        group_start_q;
  logic        group_path_q;
  logic [7:0]  group_index_q;
  logic [7:0]  group_map_q;
  logic        credit_allow;

  // Join
  logic       fire;
  logic [3:0] accept;
  logic [3:0] waiting;
  logic [3:0] next_held;
  logic       complete;

  assign fire = &held;
  assign accept = stream_valid & stream_ready;
  assign waiting = held & {4{~fire}};
  assign next_held = waiting | accept;
  assign complete = &next_held;

  // The credit check is made before the kind is known, so outside bypass every stream waits for credit. This
  // costs at most one cycle at the start of a training or guard block that follows a data block. A functional
  // block that is still open when bypass is selected keeps its credit check to its end.
  logic credit_needed;

  assign credit_needed = ~bypass | (open_q & ~group_path_q);
  // The reset synchronizer asserts at once, so ready falls with the reset pin and not a cycle later.
  assign stream_ready = {4{rst_n & running & (credit_allow | ~credit_needed)}} & (~held | {4{fire}});

  // Block attributes of the completing group
  logic       group_first;
  logic       group_last;
  logic [1:0] group_kind;
  logic       group_start;
  logic       group_path;
  logic       enter;

  assign group_first = waiting[0] ? lead_first_q : lead_first;
  assign group_last = waiting[0] ? lead_last_q : lead_last;
  assign group_kind = waiting[0] ? lead_kind_q : lead_kind;
  assign group_start = group_first | ~open_q;
  assign group_path = group_start ? (group_kind != KIND_DATA) | bypass : group_path_q;
  assign enter = complete & ~group_path;

  prc_credit_gate u_credit_gate (
    .clk   (clk),
    .rst_n (rst_n),
    .enter (enter),
    .allow (credit_allow)
  );

  // Holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      running <= 1'b0;
      lead_first_q <= 1'b0;
      lead_last_q <= 1'b0;
      lead_kind_q <= KIND_DATA;
    end else begin
      held <= next_held;
      running <= 1'b1;
      if (accept[0]) begin
        lead_first_q <= lead_first;
        lead_last_q <= lead_last;
        lead_kind_q <= lead_kind;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : stream
    logic stream_clk;

    prc_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept[k]),
      .scan_en   (scan_en),
      .gated_clk (stream_clk)
    );

    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge stream_clk) begin
      data_q <= stream_data[k];
    end

    assign beat_data[k] = data_q;
  end

  // Block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      group_start_q <= 1'b0;
      group_path_q <= 1'b1;
      group_index_q <= '0;
      group_map_q <= IDENTITY_MAP;
    end else begin
      if (complete) begin
        open_q <= ~group_last;
        group_start_q <= group_start;
        group_path_q <= group_path;
        if (group_start) begin
          group_index_q <= '0;
          group_map_q <= bypass ? IDENTITY_MAP : spatial_map;
        end else begin
          group_index_q <= group_index_q + 8'd1;
        end
      end
    end
  end

  assign block_open = open_q;

  // Bank swap at the first beat of a functional block. The beat itself already carries the new bank, which the
  // bank control selects on the same edge.
  assign swap = fire & group_start_q & ~group_path_q;
  assign beat_bank = active_bank ^ (swap & set_ready);

  // Beat outputs
  assign beat_valid = fire;
  assign beat_first = lead_first_q;
  assign beat_last = lead_last_q;
  assign beat_kind = lead_kind_q;
  assign beat_path = group_path_q;
  assign beat_group = group_index_q;
  assign beat_map = group_map_q;

endmodule
