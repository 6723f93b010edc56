// March C- memory test engine.
// While start is high after a rising edge, the engine runs up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
// down(r1,w0), up(r0) over every address of all memories at once, one operation per cycle, with solid all-0 and
// all-1 words. Each memory's read data is compared READ_LATENCY cycles after the cycle in which the engine drove
// the read (1 for a macro output wired straight in, 2 with one register between). A mismatch in any memory sets
// fail; done follows the last compare, and both stay until start falls.
module prc_march #(
  parameter int DATA_WIDTH   = 128,
  parameter int ADDR_WIDTH   = 8,
  parameter int MEMORIES     = 6,
  parameter int READ_LATENCY = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 start,
  output logic                                 done,
  output logic                                 fail,
  output logic                                 busy,

  output logic [MEMORIES-1:0]                  mem_ce,
  output logic [MEMORIES-1:0]                  mem_we,
  output logic [MEMORIES-1:0][ADDR_WIDTH-1:0]  mem_addr,
  output logic [MEMORIES-1:0][DATA_WIDTH-1:0]  mem_wdata,
  input  logic [MEMORIES-1:0][DATA_WIDTH-1:0]  mem_rdata
);

  logic                  running;
  logic                  draining;
  logic [1:0]            drain_count;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  second;
  logic                  single;
  logic                  write;
  logic                  down;
  logic                  value;
  logic                  last_address;
  logic [2:0]            next_element;
  logic                  issue_ce;
  logic                  issue_we;
  logic [ADDR_WIDTH-1:0] issue_addr;
  logic                  issue_value;
  logic [READ_LATENCY:0] check_valid;
  logic [READ_LATENCY:0] check_value;
  logic                  mismatch;

  // Operation of this cycle
  assign single       = (element == 3'd0) || (element == 3'd5);
  assign write        = (element == 3'd0) || second;
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == '0) : (address == '1);
  assign next_element = element + 3'd1;

  // Element 0 writes 0; elements 1 and 3 read 0 and write 1; 2 and 4 read 1 and write 0; 5 reads 0.
  always_comb begin
    if (write) begin
      value = (element == 3'd1) || (element == 3'd3);
    end else begin
      value = (element == 3'd2) || (element == 3'd4);
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      done        <= 1'b0;
      busy        <= 1'b0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
    end else if (!running && !draining && !done) begin
      running <= 1'b1;
      busy    <= 1'b1;
    end else if (running) begin
      if (!single && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element != 3'd5) begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? '1 : '0;
        end else begin
          running     <= 1'b0;
          draining    <= 1'b1;
          drain_count <= 2'(READ_LATENCY);
        end
      end
    end else if (draining) begin
      if (drain_count == '0) begin
        draining <= 1'b0;
        busy     <= 1'b0;
        done     <= 1'b1;
      end else begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // Memory pins, identical for every memory
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      issue_ce <= 1'b0;
      issue_we <= 1'b0;
    end else begin
      issue_ce <= running;
      issue_we <= running && write;
    end
  end

  always_ff @(posedge clk) begin
    issue_addr  <= address;
    issue_value <= value;
  end

  always_comb begin
    for (int k = 0; k < MEMORIES; k++) begin
      mem_ce[k]    = issue_ce;
      mem_we[k]    = issue_we;
      mem_addr[k]  = issue_addr;
      mem_wdata[k] = {DATA_WIDTH{issue_value}};
    end
  end

  // Read checks
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY-1:0], running && !write};
    end
  end

  always_ff @(posedge clk) begin
    check_value <= {check_value[READ_LATENCY-1:0], value};
  end

  // Every word is all 0 or all 1, so each is reduced first and the expected value picks the result. A compare
  // bit by bit would fan check_value out to every read data bit.
  always_comb begin
    mismatch = 1'b0;
    for (int k = 0; k < MEMORIES; k++) begin
      mismatch = mismatch | (check_value[READ_LATENCY] ? ~&mem_rdata[k] : |mem_rdata[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      fail <= 1'b0;
    end else if (check_valid[READ_LATENCY] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
