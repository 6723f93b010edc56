// Pass-through line from the ingress to the egress
//
// Every beat's valid, first, last, kind and path run down this line, whichever path its data takes, so the
// egress gets its control from here for both paths. Data is stored only for pass-through beats: each data stage
// is clock-gated per chain by a pass-through beat entering it. The first stage holds the streams as they came and
// the block's map, and the second applies the map (chain m takes stream map[2m+1:2m]), so the wide multiplexer is
// driven from registers. The line has LATENCY-1 stages, and the egress register in the gather makes LATENCY.
module prc_passthrough
  import prc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // beat from the ingress
  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic                      beat_last,
  input  logic [1:0]                beat_kind,
  input  logic                      beat_path,
  input  logic [7:0]                beat_map,
  input  logic [3:0][BEAT_BITS-1:0] beat_data,

  // last stage
  output logic                      line_valid,
  output logic                      line_first,
  output logic                      line_last,
  output logic [1:0]                line_kind,
  output logic                      line_path,
  output logic [3:0][BEAT_BITS-1:0] line_data
);

  localparam int STAGES = LATENCY - 1;

  logic [STAGES:0]                     valid;
  logic [STAGES:0]                     first;
  logic [STAGES:0]                     last;
  logic [STAGES:0][1:0]                kind;
  logic [STAGES:0]                     path;
  logic [STAGES:0][3:0][BEAT_BITS-1:0] data;
  logic [STAGES:1][3:0][BEAT_BITS-1:0] feed;

  // Line input
  assign valid[0] = beat_valid;
  assign first[0] = beat_valid & beat_first;
  assign last[0] = beat_valid & beat_last;
  assign kind[0] = beat_valid ? beat_kind : KIND_DATA;
  assign path[0] = beat_valid & beat_path;
  assign data[0] = beat_data;

  // Map register of the first stage
  logic [7:0] map_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_q <= 8'hE4;
    end else if (path[0]) begin
      map_q <= beat_map;
    end
  end

  // Spatial map into the second stage
  for (genvar s = 1; s <= STAGES; s++) begin : feed_stage
    for (genvar m = 0; m < 4; m++) begin : chain
      if (s == 2) begin : mapped
        assign feed[s][m] = data[1][map_q[2*m +: 2]];
      end else begin : plain
        assign feed[s][m] = data[s-1][m];
      end
    end
  end

  for (genvar s = 1; s <= STAGES; s++) begin : stage
    logic       valid_q;
    logic       first_q;
    logic       last_q;
    logic [1:0] kind_q;
    logic       path_q;

    // Sideband
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
        last_q <= 1'b0;
        kind_q <= KIND_DATA;
        path_q <= 1'b0;
      end else begin
        valid_q <= valid[s-1];
        first_q <= first[s-1];
        last_q <= last[s-1];
        kind_q <= kind[s-1];
        path_q <= path[s-1];
      end
    end

    assign valid[s] = valid_q;
    assign first[s] = first_q;
    assign last[s] = last_q;
    assign kind[s] = kind_q;
    assign path[s] = path_q;

    // Data, one gate per chain
    for (genvar m = 0; m < 4; m++) begin : chain
      logic                 data_clk;
      logic [BEAT_BITS-1:0] data_q;

      prc_clock_gate u_gate (
        .clk       (clk),
        .enable    (path[s-1]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_q <= feed[s][m];
      end

      assign data[s][m] = data_q;
    end
  end

  assign line_valid = valid[STAGES];
  assign line_first = first[STAGES];
  assign line_last = last[STAGES];
  assign line_kind = kind[STAGES];
  assign line_path = path[STAGES];
  assign line_data = data[STAGES];

endmodule
