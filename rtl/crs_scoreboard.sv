// Ordering scoreboard and retire selection.
//
// Each of the WINDOW entries belongs to the draw whose tag it carries. It counts
// survivor words and segment records as they are written, from the moment the
// previous occupant's tag credit went back, and takes the draw's side-table data
// when the window fill delivers it. Per-entry flags in flops say whether the draw
// can pass without expansion or must be issued, so one cycle of retire selection
// is a rotating find-first from the head, a WINDOW-to-1 multiplexer into the issue
// register and the head update. Retired entries wait for crs_credit to return
// their tag and free them.

module crs_scoreboard #(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst,

  // window fill
  input  logic              fill_valid,
  input  logic [5:0]        fill_tag,
  input  logic [12:0]       fill_words,
  input  logic [11:0]       fill_word_base,
  input  logic [6:0]        fill_queue_index,
  input  logic [7:0]        fill_stamp,
  input  logic              fill_segmented,
  input  logic              fill_empty,
  input  logic              full_replay,
  output logic [WINDOW-1:0] entry_open,

  // survivor words written into the ring
  input  logic              word_valid,
  input  logic [5:0]        word_tag,
  input  logic [7:0]        word_epoch,
  input  logic              word_nonzero,
  output logic [WINDOW-1:0] word_closed,

  // segment records written into the store
  input  logic              seg_valid,
  input  logic [5:0]        seg_tag,
  input  logic [7:0]        seg_index,
  input  logic              seg_last,
  input  logic              seg_drop,
  output logic [WINDOW-1:0] seg_closed,

  // issue to the expansion
  output logic              issue_valid,
  input  logic              issue_ready,
  output logic [5:0]        issue_tag,
  output logic [6:0]        issue_queue_index,
  output logic [11:0]       issue_word_base,
  output logic [12:0]       issue_word_count,
  output logic [12:0]       issue_nonzero_words,
  output logic              issue_replay,
  output logic [7:0]        issue_seg_base,
  output logic [8:0]        issue_seg_count,

  // credit walk and entry release
  input  logic [5:0]        walk_tag,
  output logic              walk_retired,
  output logic              walk_expanded,
  output logic              walk_replay,
  output logic [12:0]       walk_words,
  output logic [8:0]        walk_segs,
  input  logic              free_valid,
  input  logic [5:0]        free_tag,

  // status
  output logic              oldest_valid,
  output logic [7:0]        oldest_stamp,
  output logic              window_empty,
  output logic [6:0]        retired_count,
  output logic              replay_pulse,
  output logic              seg_error
);

  // entry state
  logic [WINDOW-1:0] filled;
  logic [WINDOW-1:0] retired;
  logic [WINDOW-1:0] issued;
  logic [WINDOW-1:0] owed_none;
  logic [WINDOW-1:0] owed_one;
  logic [WINDOW-1:0] have_epoch;
  logic [WINDOW-1:0] mismatch;
  logic [WINDOW-1:0] nonzero;
  logic [WINDOW-1:0] segs_done;
  logic [WINDOW-1:0] segmented;
  logic [WINDOW-1:0] empty;
  logic [WINDOW-1:0] can_skip;
  logic [WINDOW-1:0] can_issue;
  logic [13:0]       owed        [WINDOW];
  logic [12:0]       nonzero_words [WINDOW];
  logic [12:0]       expected    [WINDOW];
  logic [7:0]        epoch       [WINDOW];
  logic [8:0]        seg_count   [WINDOW];
  logic [8:0]        seg_dropped [WINDOW];
  logic [7:0]        seg_base    [WINDOW];
  logic [11:0]       word_base   [WINDOW];
  logic [6:0]        queue_index [WINDOW];

  // retire selection state
  logic [WINDOW-1:0] head_mask;
  logic [WINDOW-1:0] retire;
  logic [6:0]        retired_total;

  function automatic logic [WINDOW-1:0] prefix_or(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0] result;
    result = bits;
    for (int distance = 1; distance < WINDOW; distance = distance * 2) begin
      result = result | (result << distance);
    end
    return result;
  endfunction

  // Retire selection
  logic [WINDOW-1:0] blocker;
  logic [WINDOW-1:0] blocker_ahead;
  logic [WINDOW-1:0] ahead_reached;
  logic [WINDOW-1:0] wrap_reached;
  logic [WINDOW-1:0] stop_reached;
  logic [WINDOW-1:0] stop_onehot;
  logic [WINDOW-1:0] head_next;
  logic [WINDOW-1:0] retire_skip;
  logic              found_ahead;
  logic              found_any;
  logic              stop_ready;
  logic              issue_free;
  logic              fire;

  assign blocker       = ~can_skip;
  assign blocker_ahead = blocker & head_mask;
  assign found_ahead   = |blocker_ahead;
  assign found_any     = |blocker;
  assign ahead_reached = prefix_or(blocker_ahead);
  assign wrap_reached  = prefix_or(blocker);
  assign stop_reached  = found_ahead ? ahead_reached : wrap_reached;
  assign stop_onehot   = stop_reached & ~(stop_reached << 1);
  assign stop_ready    = |(stop_onehot & can_issue);
  assign issue_free    = !issue_valid || issue_ready;
  assign fire          = found_any & stop_ready & issue_free;

  always_comb begin
    if (!found_any) begin
      retire_skip = '1;
    end else if (found_ahead) begin
      retire_skip = head_mask & ~ahead_reached;
    end else begin
      retire_skip = head_mask | ~wrap_reached;
    end
  end

  assign retire = retire_skip | (fire ? stop_onehot : '0);

  always_comb begin
    if (!found_any) begin
      head_next = head_mask;
    end else if (!fire) begin
      head_next = stop_reached;
    end else if (stop_onehot[WINDOW-1]) begin
      head_next = '1;
    end else begin
      head_next = stop_reached << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_mask <= '1;
    end else begin
      head_mask <= head_next;
    end
  end

  // Issue register
  //
  // The issue goes out of flops, because the expansion turns it straight into
  // ring and queue reads, and those reads hold off the write ports in the same
  // cycle. A draw is retired when it enters the register.
  logic [5:0]  select_tag;
  logic [6:0]  select_queue_index;
  logic [11:0] select_word_base;
  logic [12:0] select_word_count;
  logic [12:0] select_nonzero_words;
  logic        select_replay;
  logic [7:0]  select_seg_base;
  logic [8:0]  select_seg_count;

  always_comb begin
    select_tag         = '0;
    select_queue_index = '0;
    select_word_base   = '0;
    select_word_count  = '0;
    select_nonzero_words = '0;
    select_replay      = 1'b0;
    select_seg_base    = '0;
    select_seg_count   = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (stop_onehot[i]) begin
        select_tag         = select_tag | 6'(i);
        select_queue_index = select_queue_index | queue_index[i];
        select_word_base   = select_word_base | word_base[i];
        select_word_count  = select_word_count | expected[i];
        select_nonzero_words = select_nonzero_words | nonzero_words[i];
        select_replay      = select_replay | mismatch[i];
        select_seg_base    = select_seg_base | seg_base[i];
        select_seg_count   = select_seg_count | (segmented[i] ? seg_count[i] : 9'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      issue_tag         <= select_tag;
      issue_queue_index <= select_queue_index;
      issue_word_base   <= select_word_base;
      issue_word_count  <= select_word_count;
      issue_nonzero_words <= select_nonzero_words;
      issue_replay      <= select_replay;
      issue_seg_base    <= select_seg_base;
      issue_seg_count   <= select_seg_count;
    end
  end

  // Entry decode
  logic [WINDOW-1:0] fill_select;
  logic [WINDOW-1:0] word_select;
  logic [WINDOW-1:0] seg_select;
  logic [WINDOW-1:0] drop_select;
  logic [WINDOW-1:0] free_select;

  for (genvar i = 0; i < WINDOW; i++) begin : g_decode
    assign fill_select[i] = fill_valid && fill_tag == 6'(i);
    assign word_select[i] = word_valid && word_tag == 6'(i);
    assign seg_select[i]  = seg_valid && seg_tag == 6'(i);
    assign drop_select[i] = seg_drop && seg_tag == 6'(i);
    assign free_select[i] = free_valid && free_tag == 6'(i);
  end

  // The epoch and word count checks read the addressed entry once, not in every entry.
  logic [7:0]  word_entry_epoch;
  logic        word_entry_have;
  logic [7:0]  fill_entry_epoch;
  logic        fill_entry_have;
  logic [13:0] fill_entry_owed;
  logic        word_differs;
  logic        fill_differs;
  logic        fill_replay;
  logic        fill_same_entry;
  logic [13:0] fill_owed;
  logic        fill_full;
  logic        fill_one;

  always_comb begin
    word_entry_epoch = '0;
    word_entry_have  = 1'b0;
    fill_entry_epoch = '0;
    fill_entry_have  = 1'b0;
    fill_entry_owed  = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (word_tag == 6'(i)) begin
        word_entry_epoch = word_entry_epoch | epoch[i];
        word_entry_have  = word_entry_have | have_epoch[i];
      end
      if (fill_tag == 6'(i)) begin
        fill_entry_epoch = fill_entry_epoch | epoch[i];
        fill_entry_have  = fill_entry_have | have_epoch[i];
        fill_entry_owed  = fill_entry_owed | owed[i];
      end
    end
  end

  // Before the fill an entry keeps the first word's epoch, after it the stamp.
  assign fill_same_entry = word_valid && word_tag == fill_tag;
  assign word_differs    = word_entry_have && word_epoch != word_entry_epoch;
  assign fill_differs    = fill_entry_have ? fill_stamp != fill_entry_epoch
                                           : fill_same_entry && word_epoch != fill_stamp;

  // Full replay from CONTROL joins the replay flag at the fill, which every draw passes once, so retire
  // selection, the issue and the credit walk all read one decision.
  assign fill_replay     = fill_differs | full_replay;

  // Words that came before the descriptor are already off the count.
  assign fill_owed = 14'(fill_words) + fill_entry_owed - 14'(fill_same_entry);
  assign fill_full = fill_owed[13] || fill_owed == '0;
  assign fill_one  = fill_owed == 14'd1;

  // Per-entry update
  for (genvar i = 0; i < WINDOW; i++) begin : g_entry
    logic        fill_hit;
    logic        word_hit;
    logic        seg_hit;
    logic        drop_hit;
    logic [13:0] owed_next;
    logic [8:0]  seg_count_next;
    logic        filled_next;
    logic        retired_next;
    logic        mismatch_next;
    logic        nonzero_next;
    logic        segs_done_next;
    logic        segmented_next;
    logic        empty_next;
    logic        full_next;
    logic        complete_next;
    logic        needs_next;
    logic [13:0] owed_less;
    logic [12:0] nonzero_more;
    logic [8:0]  seg_count_more;
    logic [8:0]  seg_dropped_more;
    logic        owed_two;

    assign fill_hit = fill_select[i];
    assign word_hit = word_select[i];
    assign seg_hit  = seg_select[i];
    assign drop_hit = drop_select[i];

    // Word and record writes are late in the cycle, so they only select between sums made ahead.
    assign owed_less      = owed[i] - 14'd1;
    assign seg_count_more = seg_count[i] + 9'd1;
    assign seg_dropped_more = seg_dropped[i] + 9'd1;
    assign nonzero_more   = nonzero_words[i] + 13'd1;
    assign owed_two       = owed[i] == 14'd2;
    assign owed_next      = fill_hit ? fill_owed : (word_hit ? owed_less : owed[i]);
    assign seg_count_next = seg_hit ? seg_count_more : seg_count[i];
    assign filled_next    = filled[i] | fill_hit;
    assign retired_next   = retired[i] | retire[i];
    assign segmented_next = fill_hit ? fill_segmented : segmented[i];
    assign empty_next     = fill_hit ? fill_empty : empty[i];
    assign nonzero_next   = nonzero[i] | (word_hit & word_nonzero);
    assign segs_done_next = segs_done[i] | (seg_hit & seg_last);
    assign mismatch_next  = mismatch[i] | (word_hit & word_differs) | (fill_hit & fill_replay);

    // A count past zero is a protocol error, and the draw still completes.
    assign full_next     = fill_hit ? fill_full : (word_hit ? owed_none[i] | owed_one[i] : owed_none[i]);
    assign complete_next = filled_next & full_next & (~segmented_next | segs_done_next);
    assign needs_next    = ~empty_next & (mismatch_next | nonzero_next);

    // control
    always_ff @(posedge clk) begin
      if (rst || free_select[i]) begin
        filled[i]     <= 1'b0;
        retired[i]    <= 1'b0;
        issued[i]     <= 1'b0;
        owed_none[i]  <= 1'b1;
        owed_one[i]   <= 1'b0;
        have_epoch[i] <= 1'b0;
        mismatch[i]   <= 1'b0;
        nonzero[i]    <= 1'b0;
        segs_done[i]  <= 1'b0;
        can_skip[i]   <= 1'b0;
        can_issue[i]  <= 1'b0;
        owed[i]       <= '0;
        seg_count[i]  <= '0;
        seg_dropped[i] <= '0;
        nonzero_words[i] <= '0;
      end else begin
        filled[i]     <= filled_next;
        retired[i]    <= retired_next;
        issued[i]     <= issued[i] | (fire & stop_onehot[i]);
        owed_none[i]  <= full_next;
        owed_one[i]   <= fill_hit ? fill_one : (word_hit ? owed_two : owed_one[i]);
        have_epoch[i] <= have_epoch[i] | word_hit | fill_hit;
        mismatch[i]   <= mismatch_next;
        nonzero[i]    <= nonzero_next;
        segs_done[i]  <= segs_done_next;
        can_skip[i]   <= complete_next & ~needs_next & ~retired_next;
        can_issue[i]  <= complete_next & needs_next & ~retired_next;
        owed[i]       <= owed_next;
        seg_count[i]  <= seg_count_next;
        if (drop_hit) begin
          seg_dropped[i] <= seg_dropped_more;
        end
        if (word_hit & word_nonzero) begin
          nonzero_words[i] <= nonzero_more;
        end
      end
    end

    // data
    always_ff @(posedge clk) begin
      segmented[i] <= segmented_next;
      empty[i]     <= empty_next;
      if (fill_hit) begin
        expected[i]    <= fill_words;
        epoch[i]       <= fill_stamp;
        word_base[i]   <= fill_word_base;
        queue_index[i] <= fill_queue_index;
      end else if (word_hit && !have_epoch[i]) begin
        epoch[i] <= word_epoch;
      end
      if (seg_hit && seg_count[i] == 9'd0) begin
        seg_base[i] <= seg_index;
      end
    end

    assign entry_open[i]  = ~filled[i];
    assign word_closed[i] = filled[i] & owed_none[i];
    assign seg_closed[i]  = segs_done[i] | seg_count[i][8] | (filled[i] & ~segmented[i]);
  end

  // Walk read port
  logic [8:0] walk_stored;
  logic [8:0] walk_dropped;

  always_comb begin
    walk_retired  = 1'b0;
    walk_expanded = 1'b0;
    walk_replay   = 1'b0;
    walk_words    = '0;
    walk_stored   = '0;
    walk_dropped  = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (walk_tag == 6'(i)) begin
        walk_retired  = walk_retired | retired[i];
        walk_expanded = walk_expanded | issued[i];
        walk_replay   = walk_replay | (mismatch[i] & ~empty[i]);
        walk_words    = walk_words | expected[i];
        walk_stored   = walk_stored | seg_count[i];
        walk_dropped  = walk_dropped | seg_dropped[i];
      end
    end
  end

  assign walk_segs = walk_stored + walk_dropped;

  // Oldest draw still to retire
  logic [WINDOW-1:0] head_onehot;

  assign head_onehot  = head_mask & ~(head_mask << 1);
  assign oldest_valid = |(head_onehot & filled & ~retired);

  always_comb begin
    oldest_stamp = '0;
    for (int i = 0; i < WINDOW; i++) begin
      oldest_stamp = oldest_stamp | (head_onehot[i] ? epoch[i] : 8'd0);
    end
  end

  // Seg records for a list or empty draw
  logic [WINDOW-1:0] fill_seg_error;

  for (genvar i = 0; i < WINDOW; i++) begin : g_fill_error
    assign fill_seg_error[i] = fill_select[i] && !fill_segmented && (seg_count[i] != 9'd0 || seg_select[i]);
  end

  // Status
  logic [WINDOW-1:0] entry_busy;
  logic [2:0]        retire_groups [(WINDOW+3)/4];

  for (genvar i = 0; i < WINDOW; i++) begin : g_busy
    assign entry_busy[i] = filled[i] | have_epoch[i] | (seg_count[i] != 9'd0);
  end

  assign window_empty = ~|entry_busy;

  // Retired draws are counted over two cycles, four entries to a group first.
  for (genvar group = 0; group < (WINDOW + 3) / 4; group++) begin : g_retire_group
    logic [2:0] group_sum;

    always_comb begin
      group_sum = '0;
      for (int i = group * 4; i < group * 4 + 4; i++) begin
        if (i < WINDOW) begin
          group_sum = group_sum + 3'(retire[i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        retire_groups[group] <= '0;
      end else begin
        retire_groups[group] <= group_sum;
      end
    end
  end

  always_comb begin
    retired_total = '0;
    for (int group = 0; group < (WINDOW + 3) / 4; group++) begin
      retired_total = retired_total + 7'(retire_groups[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retired_count <= '0;
      replay_pulse  <= 1'b0;
      seg_error     <= 1'b0;
    end else begin
      retired_count <= retired_total;
      replay_pulse  <= fire & select_replay;
      seg_error     <= |fill_seg_error;
    end
  end

endmodule
