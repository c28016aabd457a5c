// The expansion group wired as the top wires it, for the chain bench
module crs_replay_chain_dut (
  input  logic         clk,
  input  logic         rst,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [6:0]   issue_queue_index,
  input  logic [11:0]  issue_word_base,
  input  logic [12:0]  issue_word_count,
  input  logic [12:0]  issue_nonzero_words,
  input  logic         issue_replay,
  input  logic [7:0]   issue_seg_base,
  input  logic [8:0]   issue_seg_count,
  output logic         desc_rd_valid,
  output logic [6:0]   desc_rd_index,
  input  logic [127:0] desc_rd_data,
  output logic         mask_rd_valid,
  output logic [11:0]  mask_rd_addr,
  input  logic [63:0]  mask_rd_data0,
  input  logic [63:0]  mask_rd_data1,
  input  logic         mask_rd_nonzero0,
  input  logic         mask_rd_nonzero1,
  output logic         seg_rd_valid,
  output logic [7:0]   seg_rd_index,
  input  logic [31:0]  seg_rd_prim,
  input  logic [31:0]  seg_rd_offset,
  output logic [1:0]   landed_words,
  output logic         draw_done,
  output logic         af_valid,
  input  logic         af_ready,
  output logic [511:0] af_data,
  output logic [2:0]   prims_sent,
  output logic         stall,
  output logic         expansion_idle
);

  logic              walk_push;
  logic [7:0]        walk_seg_base;
  logic [8:0]        walk_seg_count;
  logic              walk_room;
  logic              walk_pop;
  logic              walk_info_valid;
  logic [15:0]       walk_first_inst;
  logic [15:0]       walk_inst_count;
  logic              pair_valid;
  logic [127:0]      pair_bits;
  logic              pair_first;
  logic              pair_last;
  logic [15:0]       pair_inst0;
  logic [15:0]       pair_inst1;
  logic [11:0]       pair_word0;
  logic [11:0]       pair_word1;
  logic              pair_pop;
  logic              behind_valid;
  logic [127:0]      behind_bits;
  logic              behind_last;
  logic [15:0]       behind_inst0;
  logic [15:0]       behind_inst1;
  logic [11:0]       behind_word0;
  logic [11:0]       behind_word1;
  logic              behind_pop;
  logic              second_valid;
  logic [127:0]      second_bits;
  logic              second_last;
  logic [15:0]       second_inst0;
  logic [15:0]       second_inst1;
  logic [11:0]       second_word0;
  logic [11:0]       second_word1;
  logic              second_pop;
  logic [2:0]        info_shift;
  logic [1:0]        info_topology;
  logic              info_replay;
  logic              info_segmented;
  logic [15:0]       info_first_inst;
  logic [31:0]       info_index_base;
  logic [11:0]       info_draw_id;
  logic              info_pop;
  logic              draw_finished;
  logic              replay_idle;
  logic              beat_valid;
  logic              beat_ready;
  logic              output_held;
  logic [3:0]        beat_lanes;
  logic              beat_last;
  logic [3:0][15:0]  beat_inst;
  logic [3:0][17:0]  beat_prim;
  logic [1:0]        beat_topology;
  logic              beat_replay;
  logic              beat_segmented;
  logic [15:0]       beat_first_inst;
  logic [31:0]       beat_index_base;
  logic [11:0]       beat_draw_id;
  logic [3:0]        lookup_valid;
  logic [3:0][17:0]  lookup_prim;
  logic [3:0]        lookup_found;
  logic [3:0][17:0]  lookup_first;
  logic [3:0][31:0]  lookup_base;
  logic              lookup_full;
  logic [3:0][15:0]  lookup_inst;
  logic              out_valid;
  logic              out_ready;
  logic [3:0]        out_lanes;
  logic              out_last;
  logic              out_replay;
  logic [11:0]       out_draw_id;
  logic [3:0][31:0]  out_index0;
  logic [3:0][31:0]  out_index1;
  logic [3:0][31:0]  out_index2;
  logic [3:0][15:0]  out_instance;

  crs_replay u_replay (
    .issue_tag (6'd0),
    .*
  );

  crs_seg_walk u_seg_walk (.*);

  assign output_held = af_valid & ~af_ready;

  crs_compress u_compress (.*);

  crs_expand u_expand (.*);

  crs_output u_output (
    .in_valid    (out_valid),
    .in_ready    (out_ready),
    .in_lanes    (out_lanes),
    .in_last     (out_last),
    .in_replay   (out_replay),
    .in_draw_id  (out_draw_id),
    .in_index0   (out_index0),
    .in_index1   (out_index1),
    .in_index2   (out_index2),
    .in_instance (out_instance),
    .*
  );

endmodule
