// Survivor port and ring write buffer
//
// The port register doubles as the write buffer in front of the mask store, and a
// skid register catches the word taken while a write waits on a bank read. A word
// whose draw already has all its words is dropped as a protocol error, and every
// word written is reported to the scoreboard in the cycle the ring takes it.

module crs_surv_intake #(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst,

  // survivor port
  input  logic              pp_surv_valid,
  output logic              pp_surv_ready,
  input  logic [63:0]       pp_surv_data,
  input  logic [5:0]        pp_surv_tag,
  input  logic [11:0]       pp_surv_offset,
  input  logic [7:0]        pp_surv_epoch,
  input  logic              hold_ports,

  // mask ring
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [11:0]       wr_addr,
  output logic [63:0]       wr_data,

  // scoreboard
  input  logic [WINDOW-1:0] word_closed,
  output logic              word_valid,
  output logic [5:0]        word_tag,
  output logic [7:0]        word_epoch,
  output logic              word_nonzero,

  output logic              idle,
  output logic              surplus_error
);

  localparam int FIELD_BITS = 90;

  logic                  port_valid;
  logic [FIELD_BITS-1:0] port_data;
  logic                  skid_valid;
  logic [FIELD_BITS-1:0] skid_data;
  logic [FIELD_BITS-1:0] port_fields;
  logic                  accept;
  logic                  port_take;
  logic                  port_free;
  logic                  skid_next;
  logic                  closed;

  assign port_fields = {pp_surv_epoch, pp_surv_offset, pp_surv_tag, pp_surv_data};
  assign accept      = pp_surv_valid && pp_surv_ready;
  assign port_free   = !port_valid || port_take;
  assign skid_next   = !port_free && (skid_valid || accept);

  // Port register and skid
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      pp_surv_ready <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || accept;
      end
      skid_valid    <= skid_next;
      pp_surv_ready <= !hold_ports && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_data <= skid_valid ? skid_data : port_fields;
    end
    if (accept) begin
      skid_data <= port_fields;
    end
  end

  // Ring write
  assign wr_data  = port_data[63:0];
  assign word_tag = port_data[69:64];
  assign wr_addr  = port_data[81:70];

  // A tag beyond the window belongs to no draw, so its word is dropped too.
  logic [63:0] closed_by_tag;

  if (WINDOW < 64) begin : g_pad
    assign closed_by_tag = {{(64 - WINDOW){1'b1}}, word_closed};
  end else begin : g_full
    assign closed_by_tag = word_closed;
  end

  assign closed    = closed_by_tag[word_tag];
  assign wr_valid  = port_valid && !closed;
  assign port_take = port_valid && (closed || wr_ready);

  // Scoreboard report
  assign word_valid   = wr_valid && wr_ready;
  assign word_epoch   = port_data[89:82];
  assign word_nonzero = |port_data[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      surplus_error <= 1'b0;
    end else begin
      surplus_error <= port_valid && closed;
    end
  end

  assign idle = !port_valid && !skid_valid;

endmodule
