// Segment port and segment ring write
module crs_seg_intake #(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst,

  // segment port
  input  logic              pp_seg_valid,
  output logic              pp_seg_ready,
  input  logic [5:0]        pp_seg_tag,
  input  logic [31:0]       pp_seg_prim,
  input  logic [31:0]       pp_seg_index,
  input  logic              pp_seg_last,
  input  logic              hold_ports,

  // segment ring
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [7:0]        wr_index,
  output logic [31:0]       wr_prim,
  output logic [31:0]       wr_offset,

  // scoreboard
  input  logic [WINDOW-1:0] seg_closed,
  output logic              seg_valid,
  output logic [5:0]        seg_tag,
  output logic [7:0]        seg_index,
  output logic              seg_last,
  output logic              seg_drop,

  output logic              idle,
  output logic              surplus_error
);

  localparam int FIELD_BITS = 71;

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
  logic [63:0]           closed_by_tag;
  logic [7:0]            write_index;

  assign port_fields = {pp_seg_last, pp_seg_index, pp_seg_prim, pp_seg_tag};
  assign accept      = pp_seg_valid && pp_seg_ready;
  assign port_free   = !port_valid || port_take;
  assign skid_next   = !port_free && (skid_valid || accept);

  // Port register and skid
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      pp_seg_ready <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || accept;
      end
      skid_valid   <= skid_next;
      pp_seg_ready <= !hold_ports && !skid_next;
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

  // Records past the last one, past 256, for a list or empty draw, or for a tag beyond the window
  if (WINDOW < 64) begin : g_pad
    assign closed_by_tag = {{(64 - WINDOW){1'b1}}, seg_closed};
  end else begin : g_full
    assign closed_by_tag = seg_closed;
  end

  assign seg_tag   = port_data[5:0];
  assign closed    = closed_by_tag[seg_tag];
  assign wr_valid  = port_valid && !closed;
  assign port_take = port_valid && (closed || wr_ready);
  assign wr_index  = write_index;
  assign wr_prim   = port_data[37:6];
  assign wr_offset = port_data[69:38];

  // Scoreboard report
  assign seg_valid = wr_valid && wr_ready;
  assign seg_index = write_index;
  assign seg_last  = port_data[70];
  assign seg_drop  = port_valid && closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index   <= '0;
      surplus_error <= 1'b0;
    end else begin
      if (seg_valid) begin
        write_index <= write_index + 8'd1;
      end
      surplus_error <= seg_drop;
    end
  end

  assign idle = !port_valid && !skid_valid;

endmodule
