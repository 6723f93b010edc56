// Feedback packet parser on clk_bb
//
// The parser takes one FIFO word per cycle into an input register and never stalls. A CSI record collects its
// 16 channel words in a 512-bit register, one clock-gated word at a time, and is written to the CSI store in the
// cycle after its last word. Configuration writes and compute commands act when their last word arrives. A
// packet of unknown type, unknown register or wrong length is counted once and dropped through its last word.
// Release 1.1 adds CHAIN_MUTE at address 0x04, one bit per chain, written like the other registers.
module prc_fb_parser (
  input  logic         clk_bb,
  input  logic         rst_bb_n,
  input  logic         scan_en,

  // FIFO read side
  input  logic         fifo_rd_valid,
  input  logic [32:0]  fifo_rd_data,
  output logic         fifo_rd_ready,
  input  logic         fifo_rd_in_reset,

  // CSI store write port
  output logic         csi_wr_valid,
  output logic [7:0]   csi_wr_group,
  output logic [511:0] csi_wr_data,

  // configuration
  output logic [23:0]  alpha,
  output logic [3:0]   out_shift,
  output logic [7:0]   spatial_map,
  output logic [3:0]   chain_mute,
  output logic         status_clear,
  output logic         compute_start,
  output logic [15:0]  fb_errors
);

  localparam logic [3:0] TYPE_CSI     = 4'h1;
  localparam logic [3:0] TYPE_CONFIG  = 4'h2;
  localparam logic [3:0] TYPE_COMPUTE = 4'h3;

  typedef enum logic [1:0] {
    HEADER,
    RECORD,
    CONFIG,
    DROP
  } state_t;

  // Input register
  // The FIFO's read multiplexer is fed by clk_fb flops, so its output goes straight into flops here and the
  // crossing path holds nothing but that multiplexer.
  logic        take;
  logic [31:0] word;
  logic        last;
  logic        input_clear;

  assign input_clear = !rst_bb_n || fifo_rd_in_reset;

  always_ff @(posedge clk_bb) begin
    if (input_clear) begin
      fifo_rd_ready <= 1'b0;
      take <= 1'b0;
      last <= 1'b0;
    end else begin
      fifo_rd_ready <= 1'b1;
      take <= fifo_rd_valid & fifo_rd_ready;
      last <= fifo_rd_data[32];
    end
    word <= fifo_rd_data[31:0];
  end

  // Header and length checks
  state_t     state;
  logic [3:0] word_index;
  logic [3:0] packet_type;
  logic       header_csi;
  logic       header_config;
  logic       header_compute;
  logic       record_done;
  logic       select_alpha;
  logic       select_shift;
  logic       select_map;
  logic       select_clear;
  logic       select_mute;
  logic       config_done;
  logic       error;

  assign packet_type = word[31:28];
  assign header_csi = (state == HEADER) && (packet_type == TYPE_CSI) && !last;
  assign header_config = (state == HEADER) && (packet_type == TYPE_CONFIG) && !last;
  assign header_compute = (state == HEADER) && (packet_type == TYPE_COMPUTE) && last;
  assign record_done = (state == RECORD) && (word_index == 4'd15) && last;
  assign config_done = (state == CONFIG) && last && (select_alpha || select_shift || select_map || select_clear ||
                                                       select_mute);

  always_comb begin
    case (state)
      HEADER:  error = !(header_csi || header_config || header_compute);
      RECORD:  error = (word_index == 4'd15) != last;
      CONFIG:  error = !config_done;
      default: error = 1'b0;
    endcase
  end

  // Packet state
  always_ff @(posedge clk_bb) begin
    if (input_clear) begin
      state <= HEADER;
      word_index <= '0;
    end else if (take) begin
      case (state)
        HEADER: begin
          word_index <= '0;
          if (header_csi) begin
            state <= RECORD;
          end else if (header_config) begin
            state <= CONFIG;
          end else if (!last) begin
            state <= DROP;
          end
        end
        RECORD: begin
          word_index <= word_index + 4'd1;
          if (last) begin
            state <= HEADER;
          end else if (word_index == 4'd15) begin
            state <= DROP;
          end
        end
        CONFIG: begin
          state <= last ? HEADER : DROP;
        end
        default: begin
          if (last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Header fields, with the register address decoded as it arrives
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      csi_wr_group <= '0;
      select_alpha <= 1'b0;
      select_shift <= 1'b0;
      select_map <= 1'b0;
      select_clear <= 1'b0;
      select_mute <= 1'b0;
    end else if (take && state == HEADER) begin
      if (header_csi) begin
        csi_wr_group <= word[7:0];
      end
      select_alpha <= (word[15:8] == 8'h00);
      select_shift <= (word[15:8] == 8'h01);
      select_map <= (word[15:8] == 8'h02);
      select_clear <= (word[15:8] == 8'h03);
      select_mute <= (word[15:8] == 8'h04);
    end
  end

  // Record words
  for (genvar i = 0; i < 16; i++) begin : record_word
    logic        word_clk;
    logic [31:0] held;

    prc_clock_gate u_gate (
      .clk       (clk_bb),
      .enable    (take && state == RECORD && word_index == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= word;
    end

    assign csi_wr_data[32*i+31:32*i] = held;
  end

  // Actions
  logic error_pulse;

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      csi_wr_valid <= 1'b0;
      status_clear <= 1'b0;
      compute_start <= 1'b0;
      error_pulse <= 1'b0;
      alpha <= 24'h000100;
      out_shift <= 4'd1;
      spatial_map <= 8'hE4;
      chain_mute <= 4'h0;
    end else begin
      csi_wr_valid <= take && record_done;
      status_clear <= take && config_done && select_clear;
      compute_start <= take && header_compute;
      error_pulse <= take && error;

      if (take && config_done && select_alpha) begin
        alpha <= word[23:0];
      end
      if (take && config_done && select_shift) begin
        out_shift <= word[3:0];
      end
      if (take && config_done && select_map) begin
        spatial_map <= word[7:0];
      end
      if (take && config_done && select_mute) begin
        chain_mute <= word[3:0];
      end
    end
  end

  // Error counter
  // The clear is registered once more, as the gather does before its drop counters, so that a STATUS_CLEAR
  // reaches all three status fields at the same edge. An error counted at that edge is counted after the clear.
  logic clear_q;

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= status_clear;
    end
  end

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      fb_errors <= '0;
    end else if (clear_q) begin
      fb_errors <= {15'd0, error_pulse};
    end else if (error_pulse && fb_errors != 16'hFFFF) begin
      fb_errors <= fb_errors + 16'd1;
    end
  end

endmodule
