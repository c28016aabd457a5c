// Kembs-CRS cull-result replay sequencer
module kembs_crs #(
  parameter int WINDOW = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // front end
  input  logic         draw_valid,
  output logic         draw_ready,
  input  logic [127:0] draw_data,

  // prepass survivors
  input  logic         pp_surv_valid,
  output logic         pp_surv_ready,
  input  logic [63:0]  pp_surv_data,
  input  logic [5:0]   pp_surv_tag,
  input  logic [11:0]  pp_surv_offset,
  input  logic [7:0]   pp_surv_epoch,

  // prepass segments
  input  logic         pp_seg_valid,
  output logic         pp_seg_ready,
  input  logic [5:0]   pp_seg_tag,
  input  logic [31:0]  pp_seg_prim,
  input  logic [31:0]  pp_seg_index,
  input  logic         pp_seg_last,

  // prepass credits
  output logic         pp_credit_valid,
  output logic [12:0]  pp_credit_words,
  output logic         pp_credit_draw,
  output logic [8:0]   pp_credit_segs,

  // attribute fetch
  output logic         af_valid,
  input  logic         af_ready,
  output logic [511:0] af_data,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         test_scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  test_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  test_scan_out
);

  // Resets
  logic core_rst_n;
  logic core_sync_n;
  logic rst;
  logic apb_rst_n;
  logic apb_rst;

  crs_reset_sync core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n),
    .sync_n    (core_sync_n)
  );

  crs_reset_sync apb_reset (
    .clk       (apb_pclk),
    .arst_n    (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n),
    .sync_n    ()
  );

  assign rst     = ~core_rst_n;
  assign apb_rst = ~apb_rst_n;

  // Port handshakes. The flops reset only at the next clock edge, so the
  // asserted core reset also holds the five outputs low at once, and no
  // transfer is taken at the first edge of a reset. The gate takes the
  // synchronizer stage itself, so that test_mode has no path to the ports.
  logic draw_ready_q;
  logic pp_surv_ready_q;
  logic pp_seg_ready_q;
  logic pp_credit_valid_q;
  logic af_valid_q;

  assign draw_ready      = draw_ready_q & core_sync_n;
  assign pp_surv_ready   = pp_surv_ready_q & core_sync_n;
  assign pp_seg_ready    = pp_seg_ready_q & core_sync_n;
  assign pp_credit_valid = pp_credit_valid_q & core_sync_n;
  assign af_valid        = af_valid_q & core_sync_n;

  // Scan chains are stitched in the layout.
  assign test_scan_out = '0;

  // Memory test bus
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] mask_fail;
  logic [1:0]  desc_fail;
  logic [1:0]  seg_fail;

  // Control and status
  logic       hold_ports;
  logic       intake_idle;
  logic       expansion_idle;
  logic [7:0] epoch;
  logic [6:0] window_count;
  logic [6:0] retired_count;
  logic       replay_pulse;
  logic [2:0] prims_sent;
  logic       stall;
  logic       word_surplus;
  logic       seg_surplus;
  logic       seg_fill_error;
  logic       oversize_error;
  logic       topology_error;

  // Draw intake and side table
  logic         free_valid;
  logic [5:0]   free_tag;
  logic         desc_wr_valid;
  logic         desc_wr_ready;
  logic [6:0]   desc_wr_index;
  logic [127:0] desc_wr_data;
  logic         desc_rd_valid;
  logic [6:0]   desc_rd_index;
  logic [127:0] desc_rd_data;
  logic         side_push;
  logic [12:0]  side_push_words;
  logic [7:0]   side_push_stamp;
  logic         side_push_segmented;
  logic         side_push_empty;
  logic         side_full;
  logic         side_pop;
  logic         side_valid;
  logic [12:0]  side_words;
  logic [7:0]   side_stamp;
  logic         side_segmented;
  logic         side_empty;
  logic         oldest_valid;
  logic [7:0]   oldest_stamp;
  logic         draw_idle;

  crs_draw_intake draw_intake (
    .clk                 (clk),
    .rst                 (rst),
    .draw_valid          (draw_valid),
    .draw_ready          (draw_ready_q),
    .draw_data           (draw_data),
    .hold_ports          (hold_ports),
    .wr_valid            (desc_wr_valid),
    .wr_ready            (desc_wr_ready),
    .wr_index            (desc_wr_index),
    .wr_data             (desc_wr_data),
    .side_push           (side_push),
    .side_words          (side_push_words),
    .side_stamp          (side_push_stamp),
    .side_segmented      (side_push_segmented),
    .side_empty          (side_push_empty),
    .side_full           (side_full),
    .side_valid          (side_valid),
    .side_head_stamp     (side_stamp),
    .window_oldest_valid (oldest_valid),
    .window_oldest_stamp (oldest_stamp),
    .draw_finished       (free_valid),
    .epoch               (epoch),
    .idle                (draw_idle),
    .oversize_error      (oversize_error),
    .topology_error      (topology_error)
  );

  crs_desc_queue desc_queue (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .wr_valid     (desc_wr_valid),
    .wr_ready     (desc_wr_ready),
    .wr_index     (desc_wr_index),
    .wr_data      (desc_wr_data),
    .rd_valid     (desc_rd_valid),
    .rd_index     (desc_rd_index),
    .rd_data      (desc_rd_data),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (desc_fail)
  );

  crs_desc_side #(
    .WINDOW (WINDOW)
  ) desc_side (
    .clk            (clk),
    .rst            (rst),
    .push           (side_push),
    .push_words     (side_push_words),
    .push_stamp     (side_push_stamp),
    .push_segmented (side_push_segmented),
    .push_empty     (side_push_empty),
    .full           (side_full),
    .pop            (side_pop),
    .head_valid     (side_valid),
    .head_words     (side_words),
    .head_stamp     (side_stamp),
    .head_segmented (side_segmented),
    .head_empty     (side_empty)
  );

  // Window fill
  logic [WINDOW-1:0] entry_open;
  logic              fill_valid;
  logic [5:0]        fill_tag;
  logic [12:0]       fill_words;
  logic [11:0]       fill_word_base;
  logic [6:0]        fill_queue_index;
  logic [7:0]        fill_stamp;
  logic              fill_segmented;
  logic              fill_empty;

  crs_window_fill #(
    .WINDOW (WINDOW)
  ) window_fill (
    .clk              (clk),
    .rst              (rst),
    .side_valid       (side_valid),
    .side_words       (side_words),
    .side_stamp       (side_stamp),
    .side_segmented   (side_segmented),
    .side_empty       (side_empty),
    .side_pop         (side_pop),
    .entry_open       (entry_open),
    .free_valid       (free_valid),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_words       (fill_words),
    .fill_word_base   (fill_word_base),
    .fill_queue_index (fill_queue_index),
    .fill_stamp       (fill_stamp),
    .fill_segmented   (fill_segmented),
    .fill_empty       (fill_empty),
    .window_count     (window_count)
  );

  // Survivor intake and mask ring
  logic              mask_wr_valid;
  logic              mask_wr_ready;
  logic [11:0]       mask_wr_addr;
  logic [63:0]       mask_wr_data;
  logic              mask_rd_valid;
  logic [11:0]       mask_rd_addr;
  logic [63:0]       mask_rd_data0;
  logic [63:0]       mask_rd_data1;
  logic              mask_rd_nonzero0;
  logic              mask_rd_nonzero1;
  logic [WINDOW-1:0] word_closed;
  logic              word_valid;
  logic [5:0]        word_tag;
  logic [7:0]        word_epoch;
  logic              word_nonzero;
  logic              surv_idle;

  crs_surv_intake #(
    .WINDOW (WINDOW)
  ) surv_intake (
    .clk            (clk),
    .rst            (rst),
    .pp_surv_valid  (pp_surv_valid),
    .pp_surv_ready  (pp_surv_ready_q),
    .pp_surv_data   (pp_surv_data),
    .pp_surv_tag    (pp_surv_tag),
    .pp_surv_offset (pp_surv_offset),
    .pp_surv_epoch  (pp_surv_epoch),
    .hold_ports     (hold_ports),
    .wr_valid       (mask_wr_valid),
    .wr_ready       (mask_wr_ready),
    .wr_addr        (mask_wr_addr),
    .wr_data        (mask_wr_data),
    .word_closed    (word_closed),
    .word_valid     (word_valid),
    .word_tag       (word_tag),
    .word_epoch     (word_epoch),
    .word_nonzero   (word_nonzero),
    .idle           (surv_idle),
    .surplus_error  (word_surplus)
  );

  crs_mask_store mask_store (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .wr_valid     (mask_wr_valid),
    .wr_ready     (mask_wr_ready),
    .wr_addr      (mask_wr_addr),
    .wr_data      (mask_wr_data),
    .rd_valid     (mask_rd_valid),
    .rd_addr      (mask_rd_addr),
    .rd_data0     (mask_rd_data0),
    .rd_data1     (mask_rd_data1),
    .rd_nonzero0  (mask_rd_nonzero0),
    .rd_nonzero1  (mask_rd_nonzero1),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (mask_fail)
  );

  // Segment intake and segment ring
  logic              seg_wr_valid;
  logic              seg_wr_ready;
  logic [7:0]        seg_wr_index;
  logic [31:0]       seg_wr_prim;
  logic [31:0]       seg_wr_offset;
  logic              seg_rd_valid;
  logic [7:0]        seg_rd_index;
  logic [31:0]       seg_rd_prim;
  logic [31:0]       seg_rd_offset;
  logic [WINDOW-1:0] seg_closed;
  logic              seg_valid;
  logic [5:0]        seg_tag;
  logic [7:0]        seg_index;
  logic              seg_last;
  logic              seg_drop;
  logic              seg_idle;

  crs_seg_intake #(
    .WINDOW (WINDOW)
  ) seg_intake (
    .clk           (clk),
    .rst           (rst),
    .pp_seg_valid  (pp_seg_valid),
    .pp_seg_ready  (pp_seg_ready_q),
    .pp_seg_tag    (pp_seg_tag),
    .pp_seg_prim   (pp_seg_prim),
    .pp_seg_index  (pp_seg_index),
    .pp_seg_last   (pp_seg_last),
    .hold_ports    (hold_ports),
    .wr_valid      (seg_wr_valid),
    .wr_ready      (seg_wr_ready),
    .wr_index      (seg_wr_index),
    .wr_prim       (seg_wr_prim),
    .wr_offset     (seg_wr_offset),
    .seg_closed    (seg_closed),
    .seg_valid     (seg_valid),
    .seg_tag       (seg_tag),
    .seg_index     (seg_index),
    .seg_last      (seg_last),
    .seg_drop      (seg_drop),
    .idle          (seg_idle),
    .surplus_error (seg_surplus)
  );

  crs_seg_store seg_store (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .wr_valid     (seg_wr_valid),
    .wr_ready     (seg_wr_ready),
    .wr_index     (seg_wr_index),
    .wr_prim      (seg_wr_prim),
    .wr_offset    (seg_wr_offset),
    .rd_valid     (seg_rd_valid),
    .rd_index     (seg_rd_index),
    .rd_prim      (seg_rd_prim),
    .rd_offset    (seg_rd_offset),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .fail         (seg_fail)
  );

  // Scoreboard
  logic        issue_valid;
  logic        issue_ready;
  logic [5:0]  issue_tag;
  logic [6:0]  issue_queue_index;
  logic [11:0] issue_word_base;
  logic [12:0] issue_word_count;
  logic [12:0] issue_nonzero_words;
  logic        issue_replay;
  logic [7:0]  issue_seg_base;
  logic [8:0]  issue_seg_count;
  logic [5:0]  walk_tag;
  logic        walk_retired;
  logic        walk_expanded;
  logic        walk_replay;
  logic [12:0] walk_words;
  logic [8:0]  walk_segs;
  logic        window_empty;
  logic        full_replay;

  crs_scoreboard #(
    .WINDOW (WINDOW)
  ) scoreboard (
    .clk               (clk),
    .rst               (rst),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .fill_words        (fill_words),
    .fill_word_base    (fill_word_base),
    .fill_queue_index  (fill_queue_index),
    .fill_stamp        (fill_stamp),
    .fill_segmented    (fill_segmented),
    .fill_empty        (fill_empty),
    .full_replay       (full_replay),
    .entry_open        (entry_open),
    .word_valid        (word_valid),
    .word_tag          (word_tag),
    .word_epoch        (word_epoch),
    .word_nonzero      (word_nonzero),
    .word_closed       (word_closed),
    .seg_valid         (seg_valid),
    .seg_tag           (seg_tag),
    .seg_index         (seg_index),
    .seg_last          (seg_last),
    .seg_drop          (seg_drop),
    .seg_closed        (seg_closed),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_tag         (issue_tag),
    .issue_queue_index (issue_queue_index),
    .issue_word_base   (issue_word_base),
    .issue_word_count  (issue_word_count),
    .issue_nonzero_words (issue_nonzero_words),
    .issue_replay      (issue_replay),
    .issue_seg_base    (issue_seg_base),
    .issue_seg_count   (issue_seg_count),
    .walk_tag          (walk_tag),
    .walk_retired      (walk_retired),
    .walk_expanded     (walk_expanded),
    .walk_replay       (walk_replay),
    .walk_words        (walk_words),
    .walk_segs         (walk_segs),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .oldest_valid      (oldest_valid),
    .oldest_stamp      (oldest_stamp),
    .window_empty      (window_empty),
    .retired_count     (retired_count),
    .replay_pulse      (replay_pulse),
    .seg_error         (seg_fill_error)
  );

  // Credits
  logic [1:0] landed_words;
  logic       draw_done;

  crs_credit #(
    .WINDOW (WINDOW)
  ) credit (
    .clk             (clk),
    .rst             (rst),
    .landed_words    (landed_words),
    .draw_done       (draw_done),
    .drop_valid      (seg_drop),
    .drop_tag        (seg_tag),
    .walk_tag        (walk_tag),
    .walk_retired    (walk_retired),
    .walk_expanded   (walk_expanded),
    .walk_replay     (walk_replay),
    .walk_words      (walk_words),
    .walk_segs       (walk_segs),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .pp_credit_valid (pp_credit_valid_q),
    .pp_credit_words (pp_credit_words),
    .pp_credit_draw  (pp_credit_draw),
    .pp_credit_segs  (pp_credit_segs),
    .draw_idle       (draw_idle),
    .surv_idle       (surv_idle),
    .seg_idle        (seg_idle),
    .side_empty      (!side_valid),
    .window_empty    (window_empty),
    .intake_idle     (intake_idle)
  );

  // Replay
  logic               walk_push;
  logic [7:0]         walk_seg_base;
  logic [8:0]         walk_seg_count;
  logic               walk_room;
  logic               walk_pop;
  logic               walk_info_valid;
  logic [15:0]        walk_first_inst;
  logic [15:0]        walk_inst_count;
  logic               pair_valid;
  logic [127:0]       pair_bits;
  logic               pair_first;
  logic               pair_last;
  logic [15:0]        pair_inst0;
  logic [15:0]        pair_inst1;
  logic [11:0]        pair_word0;
  logic [11:0]        pair_word1;
  logic               pair_pop;
  logic               behind_valid;
  logic [127:0]       behind_bits;
  logic               behind_last;
  logic [15:0]        behind_inst0;
  logic [15:0]        behind_inst1;
  logic [11:0]        behind_word0;
  logic [11:0]        behind_word1;
  logic               behind_pop;
  logic               second_valid;
  logic [127:0]       second_bits;
  logic               second_last;
  logic [15:0]        second_inst0;
  logic [15:0]        second_inst1;
  logic [11:0]        second_word0;
  logic [11:0]        second_word1;
  logic               second_pop;
  logic [2:0]         info_shift;
  logic [1:0]         info_topology;
  logic               info_replay;
  logic               info_segmented;
  logic [15:0]        info_first_inst;
  logic [31:0]        info_index_base;
  logic [11:0]        info_draw_id;
  logic               info_pop;
  logic               draw_finished;
  logic               replay_idle;

  crs_replay replay (
    .clk               (clk),
    .rst               (rst),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_tag         (issue_tag),
    .issue_queue_index (issue_queue_index),
    .issue_word_base   (issue_word_base),
    .issue_word_count  (issue_word_count),
    .issue_nonzero_words (issue_nonzero_words),
    .issue_replay      (issue_replay),
    .issue_seg_base    (issue_seg_base),
    .issue_seg_count   (issue_seg_count),
    .desc_rd_valid     (desc_rd_valid),
    .desc_rd_index     (desc_rd_index),
    .desc_rd_data      (desc_rd_data),
    .mask_rd_valid     (mask_rd_valid),
    .mask_rd_addr      (mask_rd_addr),
    .mask_rd_data0     (mask_rd_data0),
    .mask_rd_data1     (mask_rd_data1),
    .mask_rd_nonzero0  (mask_rd_nonzero0),
    .mask_rd_nonzero1  (mask_rd_nonzero1),
    .landed_words      (landed_words),
    .draw_done         (draw_done),
    .walk_push         (walk_push),
    .walk_seg_base     (walk_seg_base),
    .walk_seg_count    (walk_seg_count),
    .walk_room         (walk_room),
    .walk_info_valid   (walk_info_valid),
    .walk_first_inst   (walk_first_inst),
    .walk_inst_count   (walk_inst_count),
    .pair_valid        (pair_valid),
    .pair_bits         (pair_bits),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .pair_inst0        (pair_inst0),
    .pair_inst1        (pair_inst1),
    .pair_word0        (pair_word0),
    .pair_word1        (pair_word1),
    .pair_pop          (pair_pop),
    .behind_valid      (behind_valid),
    .behind_bits       (behind_bits),
    .behind_last       (behind_last),
    .behind_inst0      (behind_inst0),
    .behind_inst1      (behind_inst1),
    .behind_word0      (behind_word0),
    .behind_word1      (behind_word1),
    .behind_pop        (behind_pop),
    .second_valid      (second_valid),
    .second_bits       (second_bits),
    .second_last       (second_last),
    .second_inst0      (second_inst0),
    .second_inst1      (second_inst1),
    .second_word0      (second_word0),
    .second_word1      (second_word1),
    .second_pop        (second_pop),
    .info_shift        (info_shift),
    .info_topology     (info_topology),
    .info_replay       (info_replay),
    .info_segmented    (info_segmented),
    .info_first_inst   (info_first_inst),
    .info_index_base   (info_index_base),
    .info_draw_id      (info_draw_id),
    .info_pop          (info_pop),
    .draw_finished     (draw_finished),
    .replay_idle       (replay_idle)
  );

  // Segment walk
  logic             lookup_full;
  logic [3:0]       lookup_valid;
  logic [3:0][17:0] lookup_prim;
  logic [3:0][15:0] lookup_inst;
  logic [3:0]       lookup_found;
  logic [3:0][17:0] lookup_first;
  logic [3:0][31:0] lookup_base;

  crs_seg_walk seg_walk (
    .clk             (clk),
    .rst             (rst),
    .walk_push       (walk_push),
    .walk_seg_base   (walk_seg_base),
    .walk_seg_count  (walk_seg_count),
    .walk_room       (walk_room),
    .walk_pop        (walk_pop),
    .walk_info_valid (walk_info_valid),
    .walk_first_inst (walk_first_inst),
    .walk_inst_count (walk_inst_count),
    .seg_rd_valid    (seg_rd_valid),
    .seg_rd_index    (seg_rd_index),
    .seg_rd_prim     (seg_rd_prim),
    .seg_rd_offset   (seg_rd_offset),
    .lookup_full     (lookup_full),
    .lookup_valid    (lookup_valid),
    .lookup_prim     (lookup_prim),
    .lookup_inst     (lookup_inst),
    .lookup_found    (lookup_found),
    .lookup_first    (lookup_first),
    .lookup_base     (lookup_base)
  );

  // Compress
  logic             beat_valid;
  logic             beat_ready;
  logic             output_held;
  logic [3:0]       beat_lanes;
  logic             beat_last;
  logic [3:0][15:0] beat_inst;
  logic [3:0][17:0] beat_prim;
  logic [1:0]       beat_topology;
  logic             beat_replay;
  logic             beat_segmented;
  logic [15:0]      beat_first_inst;
  logic [31:0]      beat_index_base;
  logic [11:0]      beat_draw_id;

  assign output_held = af_valid_q & ~af_ready;

  crs_compress compress (
    .clk             (clk),
    .rst             (rst),
    .pair_valid      (pair_valid),
    .pair_bits       (pair_bits),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_inst0      (pair_inst0),
    .pair_inst1      (pair_inst1),
    .pair_word0      (pair_word0),
    .pair_word1      (pair_word1),
    .pair_pop        (pair_pop),
    .behind_valid    (behind_valid),
    .behind_bits     (behind_bits),
    .behind_last     (behind_last),
    .behind_inst0    (behind_inst0),
    .behind_inst1    (behind_inst1),
    .behind_word0    (behind_word0),
    .behind_word1    (behind_word1),
    .behind_pop      (behind_pop),
    .second_valid    (second_valid),
    .second_bits     (second_bits),
    .second_last     (second_last),
    .second_inst0    (second_inst0),
    .second_inst1    (second_inst1),
    .second_word0    (second_word0),
    .second_word1    (second_word1),
    .second_pop      (second_pop),
    .info_shift      (info_shift),
    .info_topology   (info_topology),
    .info_replay     (info_replay),
    .info_segmented  (info_segmented),
    .info_first_inst (info_first_inst),
    .info_index_base (info_index_base),
    .info_draw_id    (info_draw_id),
    .info_pop        (info_pop),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_lanes      (beat_lanes),
    .beat_last       (beat_last),
    .beat_inst       (beat_inst),
    .beat_prim       (beat_prim),
    .beat_topology   (beat_topology),
    .beat_replay     (beat_replay),
    .beat_segmented  (beat_segmented),
    .beat_first_inst (beat_first_inst),
    .beat_index_base (beat_index_base),
    .beat_draw_id    (beat_draw_id),
    .output_held     (output_held)
  );

  // Expansion
  logic             out_valid;
  logic             out_ready;
  logic [3:0]       out_lanes;
  logic             out_last;
  logic             out_replay;
  logic [11:0]      out_draw_id;
  logic [3:0][31:0] out_index0;
  logic [3:0][31:0] out_index1;
  logic [3:0][31:0] out_index2;
  logic [3:0][15:0] out_instance;

  crs_expand expand (
    .clk             (clk),
    .rst             (rst),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_lanes      (beat_lanes),
    .beat_last       (beat_last),
    .beat_inst       (beat_inst),
    .beat_prim       (beat_prim),
    .beat_topology   (beat_topology),
    .beat_replay     (beat_replay),
    .beat_segmented  (beat_segmented),
    .beat_first_inst (beat_first_inst),
    .beat_index_base (beat_index_base),
    .beat_draw_id    (beat_draw_id),
    .lookup_full     (lookup_full),
    .lookup_valid    (lookup_valid),
    .lookup_prim     (lookup_prim),
    .lookup_inst     (lookup_inst),
    .lookup_found    (lookup_found),
    .lookup_first    (lookup_first),
    .lookup_base     (lookup_base),
    .walk_pop        (walk_pop),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_lanes       (out_lanes),
    .out_last        (out_last),
    .out_replay      (out_replay),
    .out_draw_id     (out_draw_id),
    .out_index0      (out_index0),
    .out_index1      (out_index1),
    .out_index2      (out_index2),
    .out_instance    (out_instance)
  );

  // Output
  crs_output output_stage (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (out_valid),
    .in_ready       (out_ready),
    .in_lanes       (out_lanes),
    .in_last        (out_last),
    .in_replay      (out_replay),
    .in_draw_id     (out_draw_id),
    .in_index0      (out_index0),
    .in_index1      (out_index1),
    .in_index2      (out_index2),
    .in_instance    (out_instance),
    .af_valid       (af_valid_q),
    .af_ready       (af_ready),
    .af_data        (af_data),
    .replay_idle    (replay_idle),
    .draw_finished  (draw_finished),
    .prims_sent     (prims_sent),
    .stall          (stall),
    .expansion_idle (expansion_idle)
  );

  // Memory test
  crs_mbist mbist (
    .clk         (clk),
    .rst         (rst),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // Registers
  logic        req;
  logic        apb_in_reset;
  logic        req_write;
  logic [3:0]  req_addr;
  logic [3:0]  req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  crs_regs #(
    .WINDOW (WINDOW)
  ) regs (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .apb_in_reset   (apb_in_reset),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .full_replay    (full_replay),
    .hold_ports     (hold_ports),
    .intake_idle    (intake_idle),
    .expansion_idle (expansion_idle),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      ({seg_fail, desc_fail, mask_fail}),
    .epoch          (epoch),
    .window_count   (window_count),
    .error_pulse    ({topology_error, oversize_error, seg_surplus | seg_fill_error, word_surplus}),
    .retired_count  (retired_count),
    .replay_pulse   (replay_pulse),
    .prims_sent     (prims_sent),
    .stall          (stall)
  );

  crs_apb apb (
    .apb_pclk    (apb_pclk),
    .rst         (apb_rst),
    .core_rst    (rst),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .core_in_reset (apb_in_reset),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

endmodule
