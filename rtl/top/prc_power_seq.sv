// Power sequencer of the switched partition domain
//
// A sleep request first sends every new block to the pass-through line, waits for the open functional block to
// end and the partitions to drain, then isolates, resets and asks for the rail to be switched off. Wake-up drops
// the request, waits for the acknowledge to fall and power-good to rise, holds the partitions in reset for 16
// cycles, has the engine reload a full set from the CSI store and releases isolation once that set is active.
// A fall of power-good outside a power-down means that the rail was lost, and power-up starts again.
// Every output is a flop, and test_mode overrides isolation, the off request and the partition reset.
module prc_power_seq
  import prc_pkg::*;
(
  input  logic       clk_bb,
  input  logic       rst_bb_n,
  input  logic       test_mode,

  // power controller
  input  logic       pwr_sleep,
  input  logic       pwr_good,
  input  logic       pwr_off_ack,
  output logic       pwr_off_req,

  // datapath
  input  logic       block_open,
  output logic       bypass,
  output logic       iso_n,
  output logic       part_rst_n,

  // engine and bank control
  output logic       reload_req,
  input  logic       reload_done,

  output logic [3:0] seq_state
);

  localparam int DRAIN_CYCLES = LATENCY + 2;
  localparam int RESET_CYCLES = 16;

  typedef enum logic [3:0] {
    ON           = 4'd0,
    ROUTE        = 4'd1,
    DRAIN        = 4'd2,
    ISOLATE      = 4'd3,
    OFF_REQUEST  = 4'd4,
    OFF          = 4'd5,
    WAIT_ACK_LOW = 4'd6,
    WAIT_GOOD    = 4'd7,
    PART_RESET   = 4'd8,
    RELOAD       = 4'd9,
    RELEASE      = 4'd10
  } state_t;

  // Handshake synchronizers
  logic sleep;
  logic good;
  logic ack;

  // The acknowledge resets to 1, so the wait for it to fall after a reset uses its real value and never a
  // reset value.
  prc_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b001)
  ) u_pwr_sync (
    .clk      (clk_bb),
    .rst_n    (rst_bb_n),
    .async_in ({pwr_sleep, pwr_good, pwr_off_ack}),
    .sync_out ({sleep, good, ack})
  );

  // Next state
  state_t     state;
  state_t     state_next;
  state_t     restart;
  logic [4:0] count;
  logic       count_done;
  logic       rail_lost;
  logic       rail_lost_next;

  assign count_done = (count == '0);
  assign restart = sleep ? OFF_REQUEST : WAIT_ACK_LOW;

  always_comb begin
    state_next = state;
    case (state)
      ON: begin
        if (!good) begin
          state_next = ISOLATE;
        end else if (sleep) begin
          state_next = ROUTE;
        end
      end
      ROUTE: begin
        if (!good) begin
          state_next = ISOLATE;
        end else if (!sleep) begin
          state_next = ON;
        end else if (!block_open) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!good) begin
          state_next = ISOLATE;
        end else if (!sleep) begin
          state_next = ON;
        end else if (count_done) begin
          state_next = ISOLATE;
        end
      end
      ISOLATE: begin
        state_next = sleep ? OFF_REQUEST : WAIT_ACK_LOW;
      end
      // Once the request is out the controller may already be switching, so power-down always completes
      // (acknowledge high and power-good low) before a withdrawn sleep starts the power-up.
      OFF_REQUEST: begin
        if (ack && !good) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (!sleep) begin
          state_next = WAIT_ACK_LOW;
        end
      end
      WAIT_ACK_LOW: begin
        if (sleep) begin
          state_next = OFF_REQUEST;
        end else if (!ack) begin
          state_next = WAIT_GOOD;
        end
      end
      WAIT_GOOD: begin
        if (sleep) begin
          state_next = OFF_REQUEST;
        end else if (good) begin
          state_next = PART_RESET;
        end
      end
      PART_RESET: begin
        if (!good) begin
          state_next = restart;
        end else if (count_done) begin
          state_next = RELOAD;
        end
      end
      // A reload set that has started runs to its end, or its reload_done would end the next RELOAD early. A
      // rail lost meanwhile sends power-up back to the start once the set is done.
      RELOAD: begin
        if (reload_done) begin
          state_next = (rail_lost || !good) ? restart : RELEASE;
        end
      end
      RELEASE: begin
        state_next = good ? ON : restart;
      end
      default: begin
        state_next = WAIT_ACK_LOW;
      end
    endcase
  end

  // Rail lost during the reload. The partitions are held in reset from the fall of power-good to the end of
  // the set.
  assign rail_lost_next = (state_next == RELOAD) && (rail_lost || !good);

  // State and counter
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      state <= WAIT_ACK_LOW;
      rail_lost <= 1'b0;
      count <= '0;
    end else begin
      state <= state_next;
      rail_lost <= rail_lost_next;
      if (state_next == DRAIN && state != DRAIN) begin
        count <= 5'(DRAIN_CYCLES - 1);
      end else if (state_next == PART_RESET && state != PART_RESET) begin
        count <= 5'(RESET_CYCLES - 1);
      end else if (!count_done) begin
        count <= count - 5'd1;
      end
    end
  end

  // Registered outputs
  logic iso_n_q;
  logic part_rst_n_q;
  logic off_req_q;

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n) begin
      bypass <= 1'b1;
      iso_n_q <= 1'b0;
      part_rst_n_q <= 1'b0;
      off_req_q <= 1'b0;
      reload_req <= 1'b0;
    end else begin
      bypass <= (state_next != ON);
      iso_n_q <= (state_next == ON) || (state_next == ROUTE) || (state_next == DRAIN) || (state_next == RELEASE);
      part_rst_n_q <= ((state_next <= ISOLATE) || (state_next >= RELOAD)) && !rail_lost_next;
      off_req_q <= (state_next == OFF_REQUEST) || (state_next == OFF);
      reload_req <= (state_next == RELOAD);
    end
  end

  // Test mode keeps the partitions powered, unclamped and out of reset while the chains shift through these flops.
  assign iso_n = iso_n_q | test_mode;
  assign part_rst_n = part_rst_n_q | test_mode;
  assign pwr_off_req = off_req_q & ~test_mode;

  assign seq_state = state;

endmodule
