// Output beat register with a skid register behind it. The lanes see a ready
// that comes from a flop, and af_ready only loads the beat register.
module crs_output (
  input  logic              clk,
  input  logic              rst,

  // from the lanes
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [3:0]        in_lanes,
  input  logic              in_last,
  input  logic              in_replay,
  input  logic [11:0]       in_draw_id,
  input  logic [3:0][31:0]  in_index0,
  input  logic [3:0][31:0]  in_index1,
  input  logic [3:0][31:0]  in_index2,
  input  logic [3:0][15:0]  in_instance,

  // attribute fetch
  output logic              af_valid,
  input  logic              af_ready,
  output logic [511:0]      af_data,

  // status
  input  logic              replay_idle,
  output logic              draw_finished,
  output logic [2:0]        prims_sent,
  output logic              stall,
  output logic              expansion_idle
);

  // Lane format

  logic [511:0] beat;
  logic [2:0]   beat_count;

  always_comb begin
    beat_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      logic last_here;
      last_here = in_last & in_lanes[lane] & ((lane == 3) ? 1'b1 : ~in_lanes[(lane == 3) ? 3 : lane + 1]);
      beat_count = beat_count + 3'(in_lanes[lane]);
      if (in_lanes[lane])
        beat[128 * lane +: 128] = {1'b0, in_draw_id, in_replay, last_here, 1'b1,
                                   in_instance[lane], in_index2[lane], in_index1[lane],
                                   in_index0[lane]};
      else
        beat[128 * lane +: 128] = 128'd0;
    end
  end

  // Beat and skid registers

  logic         take;
  logic         beat_in;
  logic         out_free;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [2:0]   skid_count;
  logic [2:0]   out_count;

  assign in_ready = ~skid_valid;
  assign take     = in_valid & in_ready;
  assign beat_in  = take & (in_lanes != 4'd0);
  assign out_free = ~af_valid | af_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      af_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free)
        af_valid <= skid_valid | beat_in;
      skid_valid <= skid_valid ? ~out_free : (beat_in & ~out_free);
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data  <= beat;
      skid_count <= beat_count;
    end
    if (out_free) begin
      af_data   <= skid_valid ? skid_data  : beat;
      out_count <= skid_valid ? skid_count : beat_count;
    end
  end

  // Status

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_finished  <= 1'b0;
      prims_sent     <= 3'd0;
      stall          <= 1'b0;
      expansion_idle <= 1'b1;
    end else begin
      draw_finished  <= take & in_last;
      prims_sent     <= (af_valid & af_ready) ? out_count : 3'd0;
      stall          <= af_valid & ~af_ready;
      expansion_idle <= replay_idle & ~af_valid & ~skid_valid;
    end
  end

endmodule
