// Index expansion: four lanes in two stages, the segment look-up between
// them. A beat waits in stage A until every lane of a strip or fan has found
// its segment record, and tokens that end a draw without a primitive pass
// through with the beats.
module crs_expand (
  input  logic              clk,
  input  logic              rst,

  // beat from the compress
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [3:0]        beat_lanes,
  input  logic              beat_last,
  input  logic [3:0][15:0]  beat_inst,
  input  logic [3:0][17:0]  beat_prim,
  input  logic [1:0]        beat_topology,
  input  logic              beat_replay,
  input  logic              beat_segmented,
  input  logic [15:0]       beat_first_inst,
  input  logic [31:0]       beat_index_base,
  input  logic [11:0]       beat_draw_id,

  // segment walk
  output logic              lookup_full,
  output logic [3:0]        lookup_valid,
  output logic [3:0][17:0]  lookup_prim,
  output logic [3:0][15:0]  lookup_inst,
  input  logic [3:0]        lookup_found,
  input  logic [3:0][17:0]  lookup_first,
  input  logic [3:0][31:0]  lookup_base,
  output logic              walk_pop,

  // to the output register
  output logic              out_valid,
  input  logic              out_ready,
  output logic [3:0]        out_lanes,
  output logic              out_last,
  output logic              out_replay,
  output logic [11:0]       out_draw_id,
  output logic [3:0][31:0]  out_index0,
  output logic [3:0][31:0]  out_index1,
  output logic [3:0][31:0]  out_index2,
  output logic [3:0][15:0]  out_instance
);

  // Stage A

  logic        a_valid;
  logic        a_last;
  logic        a_replay;
  logic        a_segmented;
  logic        a_strip_fan;
  logic [1:0]  a_topology;
  logic [31:0] a_index_base;
  logic [11:0] a_draw_id;
  logic        a_full;
  logic [3:0]  lane_waiting;
  logic [3:0]  lane_resolved;
  logic        a_move;
  logic        b_take;
  logic        load_a;
  logic        strip_fan;

  assign strip_fan  = beat_segmented & (beat_topology != 2'd0);
  assign b_take     = ~out_valid | out_ready;
  assign a_move     = a_valid & (&lane_resolved) & b_take;
  assign beat_ready = ~a_valid | a_move;
  assign load_a     = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (beat_ready) begin
      a_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a) begin
      a_last       <= beat_last;
      a_replay     <= beat_replay;
      a_segmented  <= beat_segmented;
      a_strip_fan  <= strip_fan;
      a_topology   <= beat_topology;
      a_index_base <= beat_index_base;
      a_draw_id    <= beat_draw_id;
      a_full       <= beat_lanes[3];
    end
  end

  assign lookup_valid = a_valid ? lane_waiting : 4'd0;
  assign lookup_full  = a_valid & a_strip_fan & a_full;
  assign walk_pop     = a_move & a_last & a_segmented;

  // Stage B

  logic [3:0] b_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (b_take) begin
      out_valid <= a_move;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      out_last    <= a_last;
      out_replay  <= a_replay;
      out_draw_id <= a_draw_id;
    end
  end

  assign out_lanes = b_lanes;

  // Lanes

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    crs_expand_lane u_lane (
      .clk          (clk),
      .load_a       (load_a),
      .in_valid     (beat_lanes[lane]),
      .in_inst      (beat_inst[lane]),
      .in_prim      (beat_prim[lane]),
      .first_inst   (beat_first_inst),
      .list_mode    (~strip_fan),
      .a_waiting    (lane_waiting[lane]),
      .a_prim       (lookup_prim[lane]),
      .a_instance   (lookup_inst[lane]),
      .seg_found    (lookup_found[lane]),
      .seg_first    (lookup_first[lane]),
      .seg_base     (lookup_base[lane]),
      .a_resolved   (lane_resolved[lane]),
      .load_b       (a_move),
      .topology     (a_topology),
      .use_segments (a_strip_fan),
      .index_base   (a_index_base),
      .out_valid    (b_lanes[lane]),
      .out_index0   (out_index0[lane]),
      .out_index1   (out_index1[lane]),
      .out_index2   (out_index2[lane]),
      .out_instance (out_instance[lane])
    );
  end

endmodule
