// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST and STATUS
//
// The controller is the standard 16-state machine on tms, with a 4-bit instruction register and one shared data
// shift register whose length follows the instruction. Capture, shift and update act on the rising edge of tck
// and tdo is launched on the falling edge. trst_n passes a reset synchronizer on tck whose output clears the
// controller, the instruction and the MBIST run bit at once, with or without tck, and releases them on tck.
module prc_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tck_rst_n,

  // data registers
  input  logic [135:0] status_word,
  output logic         mbist_run,
  input  logic [4:0]   mbist_done,
  input  logic [4:0]   mbist_fail
);

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST  = 4'h8;
  localparam logic [3:0]  IR_STATUS = 4'h9;
  localparam logic [31:0] IDCODE    = 32'h14A1_1001;

  localparam int DR_BITS = 136;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // The TAP and its registers stay off the scan chains. Their clock is tck, which runs at half the shift clock,
  // so a scanned TAP flop would take every second bit of the chain and break the shift. Off the chains, the
  // controller, the instruction register and the run bit can take tck_rst_n as an asynchronous reset, which no
  // scan flop of the kit has.
  prc_reset_sync u_reset_sync (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (tck_rst_n)
  );

  // Controller
  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction <= ir_shift;
        default:    ;
      endcase
    end
  end

  // Data register length; BYPASS (4'hF) and every unused code select the 1-bit bypass register
  int unsigned dr_top;

  always_comb begin
    case (instruction)
      IR_IDCODE: dr_top = 31;
      IR_MBIST:  dr_top = 10;
      IR_STATUS: dr_top = DR_BITS - 1;
      default:   dr_top = 0;
    endcase
  end

  // Data shift register
  logic [DR_BITS-1:0] dr_shift;

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE: dr_shift[31:0] <= IDCODE;
            IR_MBIST:  dr_shift[10:0] <= {mbist_fail, mbist_done, mbist_run};
            IR_STATUS: dr_shift <= status_word;
            default:   dr_shift[0] <= 1'b0;
          endcase
        end
        SHIFT_DR: begin
          for (int i = 0; i < DR_BITS; i++) begin
            if (i == dr_top) begin
              dr_shift[i] <= tdi;
            end else if (i < DR_BITS - 1) begin
              dr_shift[i] <= dr_shift[i+1];
            end
          end
        end
        default: ;
      endcase
    end
  end

  // MBIST run bit
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST) begin
      mbist_run <= dr_shift[0];
    end
  end

  // Test data out, launched on the falling edge
  logic tdo_q;

  always_ff @(negedge tck) begin
    if (!tck_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  // The synchronized reset asserts at once, so tdo is 0 for the whole of a trst_n pulse, even one shorter than a
  // tck period.
  assign tdo = tdo_q & tck_rst_n;

endmodule
