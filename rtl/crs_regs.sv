// Core side of the register port: it answers the handshake from crs_apb and
// keeps the counters, the sticky error bits, CONTROL and the memory-test
// control. A start holds the ports, waits four cycles for accepted transfers
// to land, then runs the test if the block is idle and refuses it otherwise.
// After a reset a request is served only once the APB side has seen the
// reset and let it go, and the request has been seen low.
module crs_regs #(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        apb_in_reset,
  input  logic        req_write,
  input  logic [3:0]  req_addr,
  input  logic [3:0]  req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        full_replay,

  output logic        hold_ports,
  input  logic        intake_idle,
  input  logic        expansion_idle,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,

  input  logic [7:0]  epoch,
  input  logic [6:0]  window_count,
  input  logic [3:0]  error_pulse,
  input  logic [6:0]  retired_count,
  input  logic        replay_pulse,
  input  logic [2:0]  prims_sent,
  input  logic        stall
);

  localparam logic [3:0] CONFIG_ADDR = 4'h1;
  localparam logic [3:0] BIST_ADDR = 4'h2;
  localparam logic [3:0] BIST_FAIL_ADDR = 4'h3;
  localparam logic [3:0] STATUS_ADDR = 4'h4;
  localparam logic [3:0] ERROR_ADDR = 4'h5;
  localparam logic [3:0] CONTROL_ADDR = 4'h6;
  localparam logic [3:0] DRAWS_ADDR = 4'h8;
  localparam logic [3:0] PRIMS_ADDR = 4'h9;
  localparam logic [3:0] REPLAYS_ADDR = 4'hA;
  localparam logic [3:0] STALLS_ADDR = 4'hB;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_HOLD,
    TEST_RUN
  } test_state_t;

  logic        req_sync;
  logic        apb_reset_sync;
  logic        reset_seen;
  logic        armed;
  logic        access;
  logic        write_access;
  logic        block_idle;
  logic        start_write;
  logic        error_write;
  logic        control_write;
  logic [31:0] read_value;
  logic        read_error;
  test_state_t test_state;
  logic [2:0]  hold_count;
  logic        test_done;
  logic        test_refused;
  logic [3:0]  errors;
  logic [31:0] draws;
  logic [31:0] prims;
  logic [31:0] replays;
  logic [31:0] stalls;

  // Request handshake
  crs_sync req_sync_stage (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  crs_sync apb_reset_sync_stage (
    .clk (clk),
    .d   (apb_in_reset),
    .q   (apb_reset_sync)
  );

  // The core can leave a short reset before the APB side has taken it, and a
  // request raised in that gap is answered there with an error. We arm only
  // after the APB side's view of this reset has come and gone, since from
  // then on every request it raises belongs to an access it will complete.
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b0;
    else if (apb_reset_sync)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (reset_seen && !apb_reset_sync && !req_sync)
      armed <= 1'b1;
  end

  assign access = req_sync && armed && !ack;
  assign write_access = access && req_write;

  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (access)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  // Read multiplexer
  assign block_idle = intake_idle && expansion_idle;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (req_addr)
      CONFIG_ADDR:    read_value = {16'd0, 8'd128, 1'b0, 7'(WINDOW)};
      BIST_ADDR:      read_value = {28'd0, test_done && bist_fail == 20'd0, test_refused, test_done, test_state != TEST_IDLE || bist_busy};
      BIST_FAIL_ADDR: read_value = {12'd0, bist_fail};
      STATUS_ADDR:    read_value = {9'd0, window_count, epoch, 6'd0, hold_ports, block_idle};
      ERROR_ADDR:     read_value = {28'd0, errors};
      CONTROL_ADDR:   read_value = {31'd0, full_replay};
      DRAWS_ADDR:     read_value = draws;
      PRIMS_ADDR:     read_value = prims;
      REPLAYS_ADDR:   read_value = replays;
      STALLS_ADDR:    read_value = stalls;
      default:        read_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_error ? 32'd0 : read_value;
      ack_error <= read_error;
    end
  end

  // Sticky errors, write 1 to clear
  assign error_write = write_access && req_addr == ERROR_ADDR;

  always_ff @(posedge clk) begin
    if (rst)
      errors <= 4'd0;
    else if (error_write)
      errors <= (errors & ~req_wdata[3:0]) | error_pulse;
    else
      errors <= errors | error_pulse;
  end

  // Control
  assign control_write = write_access && req_addr == CONTROL_ADDR;

  always_ff @(posedge clk) begin
    if (rst)
      full_replay <= 1'b0;
    else if (control_write)
      full_replay <= req_wdata[0];
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      draws <= 32'd0;
      prims <= 32'd0;
      replays <= 32'd0;
      stalls <= 32'd0;
    end else begin
      draws <= draws + 32'(retired_count);
      prims <= prims + 32'(prims_sent);
      replays <= replays + 32'(replay_pulse);
      stalls <= stalls + 32'(stall);
    end
  end

  // Memory-test start
  assign start_write = write_access && req_addr == BIST_ADDR && req_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      test_state <= TEST_IDLE;
      hold_ports <= 1'b0;
      hold_count <= 3'd0;
      bist_start <= 1'b0;
      test_done <= 1'b0;
      test_refused <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (test_state)
        TEST_IDLE: begin
          if (start_write && !bist_busy) begin
            test_state <= TEST_HOLD;
            hold_ports <= 1'b1;
            hold_count <= 3'd0;
            test_done <= 1'b0;
            test_refused <= 1'b0;
          end
        end
        TEST_HOLD: begin
          hold_count <= hold_count + 3'd1;
          if (hold_count == 3'd4) begin
            if (block_idle) begin
              test_state <= TEST_RUN;
              bist_start <= 1'b1;
            end else begin
              test_state <= TEST_IDLE;
              hold_ports <= 1'b0;
              test_refused <= 1'b1;
            end
          end
        end
        TEST_RUN: begin
          if (bist_done) begin
            test_state <= TEST_IDLE;
            hold_ports <= 1'b0;
            test_done <= 1'b1;
          end
        end
        default: begin
          test_state <= TEST_IDLE;
          hold_ports <= 1'b0;
        end
      endcase
    end
  end

endmodule
