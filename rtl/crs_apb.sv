// APB slave in the apb_pclk domain. ID, unmapped addresses and accesses
// during a core reset are answered here. Every other access is passed to
// crs_regs with a four-phase request and acknowledge handshake, and the
// request is raised only once the acknowledge of the previous one has fallen.
// An access is taken at its setup phase, or in its access phase when that
// phase has not been answered yet, which covers a setup lost in an APB reset.
module crs_apb (
  input  logic        apb_pclk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Only address bits 11:2 and write data bits 3:0 carry meaning.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        core_in_reset,
  output logic        req_write,
  output logic [3:0]  req_addr,
  output logic [3:0]  req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [31:0] ID_VALUE = 32'h4352_5301;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING
  } state_t;

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [3:0]  wdata_q;
  logic        ack_sync;
  logic        core_run_n;
  logic        setup;
  logic        served;
  logic        start;
  logic        is_id;
  logic        is_core;
  state_t      state;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // Port registers. The master holds them through the access, so they also
  // hold the request for the core.
  always_ff @(posedge apb_pclk) begin
    sel_q <= apb_psel;
    enable_q <= apb_penable;
    write_q <= apb_pwrite;
    word_q <= apb_paddr[11:2];
    wdata_q <= apb_pwdata[3:0];
  end

  // Core reset seen here, asserted at once
  crs_reset_sync core_reset_sync (
    .clk       (apb_pclk),
    .arst_n    (~core_rst),
    .test_mode (test_mode),
    .rst_n_out (core_run_n),
    .sync_n    ()
  );

  // The synchronizer output asserts asynchronously to apb_pclk. It is
  // registered once here, and only this register is read below, so that an
  // edge that meets the assertion is resolved by one flop for every branch.
  // The core arms its side of the handshake on the same register.
  always_ff @(posedge apb_pclk) begin
    core_in_reset <= !core_run_n;
  end

  crs_sync ack_sync_stage (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Access start
  assign setup = sel_q && !enable_q;
  assign start = setup || (sel_q && !served);

  always_ff @(posedge apb_pclk) begin
    if (rst)
      served <= 1'b0;
    else if (respond)
      served <= 1'b1;
    else if (!sel_q || !enable_q)
      served <= 1'b0;
  end

  // Address decode
  assign is_id = word_q == 10'd0;

  always_comb begin
    case (word_q)
      10'd1, 10'd2, 10'd3, 10'd4, 10'd5, 10'd6, 10'd8, 10'd9, 10'd10, 10'd11:
        is_core = 1'b1;
      default:
        is_core = 1'b0;
    endcase
  end

  // Access control
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    case (state)
      IDLE: begin
        if (start && is_id) begin
          respond = 1'b1;
          respond_data = write_q ? 32'd0 : ID_VALUE;
        end else if (start && (!is_core || core_in_reset)) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
      end
      PENDING: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
      end
      WAITING: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (ack_sync) begin
          respond = 1'b1;
          respond_error = ack_error;
          respond_data = ack_error || write_q ? 32'd0 : ack_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && is_core && !core_in_reset)
            state <= PENDING;
        end
        PENDING: begin
          if (core_in_reset) begin
            state <= IDLE;
          end else if (!ack_sync) begin
            state <= WAITING;
            req <= 1'b1;
          end
        end
        WAITING: begin
          if (respond) begin
            state <= IDLE;
            req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          req <= 1'b0;
        end
      endcase
    end
  end

  // Completion, one cycle per access
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond_error;
    end
  end

  always_ff @(posedge apb_pclk) begin
    apb_prdata <= respond_data;
  end

  assign req_write = write_q;
  assign req_addr = word_q[3:0];
  assign req_wdata = wdata_q;

endmodule
