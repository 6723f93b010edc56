// Feedback packet parser on clk_bb
//
// The parser takes one FIFO word per cycle and never stalls. A CSI record collects its 16 channel words in a
// 512-bit register, one clock-gated word at a time, and is written to the CSI store in the cycle after its last
// word. Configuration writes and compute commands act when their last word arrives. A packet of unknown type,
// unknown register or wrong length is counted once and dropped through its last word.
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
  output logic         status_clear,
  output logic         compute_start,
  output logic [15:0]  fb_errors
);

  localparam logic [3:0] TYPE_CSI     = 4'h1;
  localparam logic [3:0] TYPE_CONFIG  = 4'h2;
  localparam logic [3:0] TYPE_COMPUTE = 4'h3;

  localparam logic [7:0] ADDRESS_ALPHA        = 8'h00;
  localparam logic [7:0] ADDRESS_OUT_SHIFT    = 8'h01;
  localparam logic [7:0] ADDRESS_SPATIAL_MAP  = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS_CLEAR = 8'h03;

  typedef enum logic [1:0] {
    HEADER,
    RECORD,
    CONFIG,
    DROP
  } state_t;

  state_t      state;
  logic [3:0]  word_index;
  logic [7:0]  address;
  logic        take;
  logic [31:0] word;
  logic        last;
  logic [3:0]  packet_type;

  assign take = fifo_rd_valid & fifo_rd_ready;
  assign word = fifo_rd_data[31:0];
  assign last = fifo_rd_data[32];
  assign packet_type = word[31:28];

  // Header and length checks
  logic header_csi;
  logic header_config;
  logic header_compute;
  logic record_done;
  logic address_known;
  logic config_done;
  logic error;

  assign header_csi = (state == HEADER) && (packet_type == TYPE_CSI) && !last;
  assign header_config = (state == HEADER) && (packet_type == TYPE_CONFIG) && !last;
  assign header_compute = (state == HEADER) && (packet_type == TYPE_COMPUTE) && last;
  assign record_done = (state == RECORD) && (word_index == 4'd15) && last;
  assign address_known = (address <= ADDRESS_STATUS_CLEAR);
  assign config_done = (state == CONFIG) && last && address_known;

  always_comb begin
    error = 1'b0;
    case (state)
      HEADER:  error = !(header_csi || header_config || header_compute);
      RECORD:  error = (word_index == 4'd15) != last;
      CONFIG:  error = !config_done;
      default: error = 1'b0;
    endcase
  end

  // Packet state
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n || fifo_rd_in_reset) begin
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

  // Header fields
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      csi_wr_group <= '0;
      address <= '0;
    end else if (take && state == HEADER) begin
      if (header_csi) begin
        csi_wr_group <= word[7:0];
      end
      if (header_config) begin
        address <= word[15:8];
      end
    end
  end

  // Record words
  for (genvar i = 0; i < 16; i++) begin : record_word
    logic word_clk;

    prc_clock_gate u_gate (
      .clk       (clk_bb),
      .enable    (take && state == RECORD && word_index == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [31:0] held;

    always_ff @(posedge word_clk) begin
      held <= word;
    end

    assign csi_wr_data[32*i+31:32*i] = held;
  end

  // Actions
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      fifo_rd_ready <= 1'b0;
      csi_wr_valid <= 1'b0;
      status_clear <= 1'b0;
      compute_start <= 1'b0;
      alpha <= 24'h000100;
      out_shift <= 4'd1;
      spatial_map <= 8'hE4;
      fb_errors <= '0;
    end else begin
      fifo_rd_ready <= 1'b1;
      csi_wr_valid <= take && record_done;
      status_clear <= take && config_done && address == ADDRESS_STATUS_CLEAR;
      compute_start <= take && header_compute;

      if (take && config_done) begin
        case (address)
          ADDRESS_ALPHA:       alpha <= word[23:0];
          ADDRESS_OUT_SHIFT:   out_shift <= word[3:0];
          ADDRESS_SPATIAL_MAP: spatial_map <= word[7:0];
          default:             ;
        endcase
      end

      if (take && config_done && address == ADDRESS_STATUS_CLEAR) begin
        fb_errors <= '0;
      end else if (take && error && fb_errors != 16'hFFFF) begin
        fb_errors <= fb_errors + 16'd1;
      end
    end
  end

endmodule
