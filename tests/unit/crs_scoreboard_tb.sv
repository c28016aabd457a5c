// Order group bench: side table, window fill, scoreboard and credits
//
// A prepass model starts draws as its credits allow and writes their words in
// random order, a front-end model pushes the descriptors at its own pace, and an
// expansion model takes issues, lands words and finishes draws in order. The bench
// checks issue order and contents, completion before issue, tag and segment
// credits in API order, and that no word credit goes back before its word is done.
module crs_scoreboard_tb;

  parameter int WINDOW = 48;
  parameter int DRAWS = 3000;
  parameter int SEED = 1;

  localparam int WIDE_FIRST = 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Draw list
  int  words_of     [DRAWS];
  int  segs_of      [DRAWS];
  int  stamp_of     [DRAWS];
  bit  empty_of     [DRAWS];
  bit  segmented_of [DRAWS];
  bit  expand_of    [DRAWS];
  bit  replay_of    [DRAWS];
  bit  nonzero_of   [DRAWS];
  bit  stale_of     [DRAWS];
  bit  stale_all_of [DRAWS];
  int  rotation_of  [DRAWS];
  bit  reverse_of   [DRAWS];
  int  base_of      [DRAWS + 1];
  int  seg_base_of  [DRAWS + 1];

  // DUT connections
  logic              push;
  logic [12:0]       push_words;
  logic [7:0]        push_stamp;
  logic              push_segmented;
  logic              push_empty;
  logic              side_full;
  logic              side_pop;
  logic              side_valid;
  logic [12:0]       side_words;
  logic [7:0]        side_stamp;
  logic              side_segmented;
  logic              side_empty;
  logic [WINDOW-1:0] entry_open;
  logic              fill_valid;
  logic [5:0]        fill_tag;
  logic [12:0]       fill_words;
  logic [11:0]       fill_word_base;
  logic [6:0]        fill_queue_index;
  logic [7:0]        fill_stamp;
  logic              fill_segmented;
  logic              fill_empty;
  logic [6:0]        window_count;
  logic              word_valid;
  logic [5:0]        word_tag;
  logic [7:0]        word_epoch;
  logic              word_nonzero;
  logic [WINDOW-1:0] word_closed;
  logic              seg_valid;
  logic [5:0]        seg_tag;
  logic [7:0]        seg_index;
  logic              seg_last;
  logic [WINDOW-1:0] seg_closed;
  logic              issue_valid;
  logic              issue_ready;
  logic [5:0]        issue_tag;
  logic [6:0]        issue_queue_index;
  logic [11:0]       issue_word_base;
  logic [12:0]       issue_word_count;
  logic [12:0]       issue_nonzero_words;
  logic              issue_replay;
  logic [7:0]        issue_seg_base;
  logic [8:0]        issue_seg_count;
  logic [5:0]        walk_tag;
  logic              walk_retired;
  logic              walk_expanded;
  logic              walk_replay;
  logic [12:0]       walk_words;
  logic [8:0]        walk_segs;
  logic              free_valid;
  logic [5:0]        free_tag;
  logic              oldest_valid;
  logic [7:0]        oldest_stamp;
  logic              window_empty;
  logic [6:0]        retired_count;
  logic              replay_pulse;
  logic              seg_error;
  logic [1:0]        landed_words;
  logic              draw_done;
  logic              pp_credit_valid;
  logic [12:0]       pp_credit_words;
  logic              pp_credit_draw;
  logic [8:0]        pp_credit_segs;
  logic              intake_idle;

  crs_desc_side #(.WINDOW(WINDOW)) side (
    .clk(clk), .rst(rst),
    .push(push), .push_words(push_words), .push_stamp(push_stamp),
    .push_segmented(push_segmented), .push_empty(push_empty), .full(side_full),
    .pop(side_pop), .head_valid(side_valid), .head_words(side_words), .head_stamp(side_stamp),
    .head_segmented(side_segmented), .head_empty(side_empty)
  );

  crs_window_fill #(.WINDOW(WINDOW)) fill (
    .clk(clk), .rst(rst),
    .side_valid(side_valid), .side_words(side_words), .side_stamp(side_stamp),
    .side_segmented(side_segmented), .side_empty(side_empty), .side_pop(side_pop),
    .entry_open(entry_open), .free_valid(free_valid),
    .fill_valid(fill_valid), .fill_tag(fill_tag), .fill_words(fill_words),
    .fill_word_base(fill_word_base), .fill_queue_index(fill_queue_index), .fill_stamp(fill_stamp),
    .fill_segmented(fill_segmented), .fill_empty(fill_empty), .window_count(window_count)
  );

  crs_scoreboard #(.WINDOW(WINDOW)) scoreboard (
    .clk(clk), .rst(rst),
    .fill_valid(fill_valid), .fill_tag(fill_tag), .fill_words(fill_words),
    .fill_word_base(fill_word_base), .fill_queue_index(fill_queue_index), .fill_stamp(fill_stamp),
    .fill_segmented(fill_segmented), .fill_empty(fill_empty), .entry_open(entry_open),
    .word_valid(word_valid), .word_tag(word_tag), .word_epoch(word_epoch),
    .word_nonzero(word_nonzero), .word_closed(word_closed),
    .seg_valid(seg_valid), .seg_tag(seg_tag), .seg_index(seg_index), .seg_last(seg_last),
    .seg_closed(seg_closed),
    .issue_valid(issue_valid), .issue_ready(issue_ready), .issue_tag(issue_tag),
    .issue_queue_index(issue_queue_index), .issue_word_base(issue_word_base),
    .issue_word_count(issue_word_count), .issue_nonzero_words(issue_nonzero_words),
    .issue_replay(issue_replay),
    .issue_seg_base(issue_seg_base), .issue_seg_count(issue_seg_count),
    .walk_tag(walk_tag), .walk_retired(walk_retired), .walk_expanded(walk_expanded),
    .walk_replay(walk_replay), .walk_words(walk_words), .walk_segs(walk_segs),
    .free_valid(free_valid), .free_tag(free_tag),
    .oldest_valid(oldest_valid), .oldest_stamp(oldest_stamp), .window_empty(window_empty),
    .retired_count(retired_count), .replay_pulse(replay_pulse), .seg_error(seg_error)
  );

  crs_credit #(.WINDOW(WINDOW)) credit (
    .clk(clk), .rst(rst),
    .landed_words(landed_words), .draw_done(draw_done),
    .walk_tag(walk_tag), .walk_retired(walk_retired), .walk_expanded(walk_expanded),
    .walk_replay(walk_replay), .walk_words(walk_words), .walk_segs(walk_segs),
    .free_valid(free_valid), .free_tag(free_tag),
    .pp_credit_valid(pp_credit_valid), .pp_credit_words(pp_credit_words),
    .pp_credit_draw(pp_credit_draw), .pp_credit_segs(pp_credit_segs),
    .draw_idle(1'b1), .surv_idle(1'b1), .seg_idle(1'b1), .side_empty(!side_valid),
    .window_empty(window_empty), .intake_idle(intake_idle)
  );

  // Model state
  int  cycle;
  int  errors;
  int  pushed;
  int  tags_back;
  int  words_held;
  int  segs_held;
  int  tags_held;
  int  started;
  int  words_sent     [DRAWS];
  int  segs_sent      [DRAWS];
  int  seg_draw;
  int  oldest_unsent;
  int  seg_gap;
  int  seg_write_index;
  int  issued_count;
  int  next_issue;
  int  issue_list     [$];
  int  landing;
  int  landed_in_draw;
  int  done_count;
  int  landed_total   [DRAWS];
  int  returned;
  int  checked_draw;
  int  checked_word;
  int  retired_total;
  int  retired_most;
  int  front_gap;

  function automatic bit draw_complete(int draw);
    return draw < pushed && words_sent[draw] == words_of[draw] && segs_sent[draw] == segs_of[draw];
  endfunction

  // Draw list
  initial begin
    int epoch;
    int seed;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    epoch = 0;
    base_of[0] = 0;
    seg_base_of[0] = 0;
    for (int draw = 0; draw < DRAWS; draw++) begin
      int kind;
      kind = $urandom_range(0, 99);
      if ($urandom_range(0, 9) == 0) begin
        epoch = epoch + $urandom_range(1, 3);
      end
      stamp_of[draw] = epoch % 256;
      empty_of[draw] = kind < 10;
      segmented_of[draw] = !empty_of[draw] && $urandom_range(0, 2) != 0;
      if (empty_of[draw]) begin
        words_of[draw] = 1;
      end else if (kind > 97) begin
        words_of[draw] = $urandom_range(300, 1500);
      end else begin
        words_of[draw] = $urandom_range(1, 24);
      end
      segs_of[draw] = segmented_of[draw] ? $urandom_range(1, 4) : 0;
      nonzero_of[draw] = !empty_of[draw] && $urandom_range(0, 2) != 0;
      stale_of[draw] = !empty_of[draw] && $urandom_range(0, 11) == 0;
      stale_all_of[draw] = $urandom_range(0, 1) == 1;
      // Two expanded draws and a run of culled draws behind them, for a wide retire
      if (draw >= WIDE_FIRST - 1 && draw < WIDE_FIRST + WINDOW - 1) begin
        empty_of[draw] = draw > WIDE_FIRST;
        segmented_of[draw] = 1'b0;
        segs_of[draw] = 0;
        words_of[draw] = 1;
        nonzero_of[draw] = draw <= WIDE_FIRST;
        stale_of[draw] = 1'b0;
      end
      replay_of[draw] = stale_of[draw];
      expand_of[draw] = nonzero_of[draw] || stale_of[draw];
      base_of[draw + 1] = base_of[draw] + words_of[draw];
      seg_base_of[draw + 1] = seg_base_of[draw] + segs_of[draw];
      rotation_of[draw] = $urandom_range(0, words_of[draw] - 1);
      reverse_of[draw] = $urandom_range(0, 1) == 1;
    end
  end

  // Stimulus and checks, driven away from the clock edge
  always @(negedge clk) begin
    if (rst) begin
      push <= 1'b0;
      word_valid <= 1'b0;
      seg_valid <= 1'b0;
      issue_ready <= 1'b0;
      landed_words <= 2'd0;
      draw_done <= 1'b0;
    end else begin
      drive();
      #1;
      observe();
    end
  end

  // Phases: all sources busy, a slow front end, slow segment records
  int phase;

  task automatic drive();
    phase = (cycle / 3000) % 3;
    // front end
    push = 1'b0;
    if (front_gap > 0) begin
      front_gap--;
    end else if (pushed < DRAWS && pushed - tags_back < 128
                 && (phase == 1 ? $urandom_range(0, 199) == 0 : $urandom_range(0, 3) != 0)) begin
      push = 1'b1;
      push_words = 13'(words_of[pushed]);
      push_stamp = 8'(stamp_of[pushed]);
      push_segmented = segmented_of[pushed];
      push_empty = empty_of[pushed];
      if ($urandom_range(0, 49) == 0) begin
        front_gap = $urandom_range(20, 300);
      end
    end

    // prepass: start draws
    if (started < DRAWS && tags_held < WINDOW && words_held + words_of[started] <= 4096
        && segs_held + segs_of[started] <= 256 && $urandom_range(0, 1) == 0) begin
      tags_held++;
      words_held += words_of[started];
      segs_held += segs_of[started];
      started++;
    end

    // prepass: one word of a random started draw
    word_valid = 1'b0;
    while (oldest_unsent < started && words_sent[oldest_unsent] == words_of[oldest_unsent]) begin
      oldest_unsent++;
    end
    if (oldest_unsent < started && $urandom_range(0, 4) != 0) begin
      int first;
      first = $urandom_range(oldest_unsent, started - 1);
      for (int step = 0; step < started - oldest_unsent; step++) begin
        int draw;
        draw = first + step < started ? first + step : first + step - (started - oldest_unsent);
        if (words_sent[draw] < words_of[draw]) begin
          int word;
          word = (rotation_of[draw] + words_sent[draw]) % words_of[draw];
          if (reverse_of[draw]) begin
            word = words_of[draw] - 1 - word;
          end
          words_sent[draw]++;
          word_valid = 1'b1;
          word_tag = 6'(draw % WINDOW);
          word_epoch = 8'(stale_of[draw] && (word == 0 || stale_all_of[draw]) ? stamp_of[draw] + 7 : stamp_of[draw]);
          word_nonzero = nonzero_of[draw] && word == words_of[draw] - 1;
          if (word_closed[draw % WINDOW]) begin
            $error("word of draw %0d seen as surplus", draw);
            errors++;
          end
          break;
        end
      end
    end

    // prepass: segment records in API order
    seg_valid = 1'b0;
    while (seg_draw < started && segs_sent[seg_draw] == segs_of[seg_draw]) begin
      seg_draw++;
    end
    if (seg_gap > 0) begin
      seg_gap--;
    end else if (seg_draw < started && (phase == 2 ? $urandom_range(0, 19) == 0 : $urandom_range(0, 2) != 0)) begin
      if ($urandom_range(0, 99) == 0) begin
        seg_gap = $urandom_range(50, 300);
      end
      seg_valid = 1'b1;
      seg_tag = 6'(seg_draw % WINDOW);
      seg_index = 8'(seg_write_index);
      seg_last = segs_sent[seg_draw] == segs_of[seg_draw] - 1;
      if (seg_closed[seg_draw % WINDOW]) begin
        $error("record of draw %0d seen as surplus", seg_draw);
        errors++;
      end
      segs_sent[seg_draw]++;
      seg_write_index = (seg_write_index + 1) % 256;
    end

    // expansion
    issue_ready = issue_list.size() < 3 && $urandom_range(0, 3) != 0 && !hold_issue();
    landed_words = 2'd0;
    while (landing < issued_count
           && (replay_of[landing_draw()] || landed_in_draw == words_of[landing_draw()])) begin
      landing++;
      landed_in_draw = 0;
    end
    if (landing < issued_count && $urandom_range(0, 3) != 0) begin
      int draw;
      int count;
      draw = landing_draw();
      count = $urandom_range(1, 2);
      if (count > words_of[draw] - landed_in_draw) begin
        count = words_of[draw] - landed_in_draw;
      end
      landed_words = 2'(count);
      landed_in_draw += count;
      landed_total[draw] += count;
    end
    draw_done = 1'b0;
    if (issue_list.size() > 0) begin
      int draw;
      draw = issue_list[0];
      if (replay_of[draw] || landed_total[draw] == words_of[draw]) begin
        if ($urandom_range(0, 2) == 0) begin
          draw_done = 1'b1;
          void'(issue_list.pop_front());
          done_count++;
        end
      end
    end
  endtask

  int issued_draws [$];
  int hold_count;

  // The draw before WIDE_FIRST stays in the issue register, so that WIDE_FIRST waits at
  // the head until every draw behind it that can hold a tag is complete.
  function automatic bit hold_issue();
    int first_waiting;
    first_waiting = next_issue;
    while (first_waiting < DRAWS && !expand_of[first_waiting]) begin
      first_waiting++;
    end
    if (first_waiting != WIDE_FIRST - 1) begin
      return 1'b0;
    end
    for (int draw = WIDE_FIRST; draw < WIDE_FIRST + WINDOW - 1; draw++) begin
      if (!draw_complete(draw)) begin
        return 1'b1;
      end
    end
    hold_count++;
    return hold_count < 20;
  endfunction

  function automatic int landing_draw();
    return issued_draws[landing];
  endfunction

  task automatic observe();
    // issue
    if (issue_valid && issue_ready) begin
      while (next_issue < DRAWS && !expand_of[next_issue]) begin
        next_issue++;
      end
      if (next_issue >= DRAWS) begin
        $error("issue with no draw left");
        errors++;
      end else begin
        int draw;
        draw = next_issue;
        if (!draw_complete(draw)) begin
          $error("draw %0d issued before it was complete", draw);
          errors++;
        end
        if (issue_tag != 6'(draw % WINDOW) || issue_queue_index != 7'(draw % 128)
            || issue_word_base != 12'(base_of[draw] % 4096) || issue_word_count != 13'(words_of[draw])
            || issue_replay != replay_of[draw] || issue_seg_count != 9'(segs_of[draw])
            || (segs_of[draw] != 0 && issue_seg_base != 8'(seg_base_of[draw] % 256))) begin
          $error("draw %0d issued with tag %0d queue %0d base %0d words %0d replay %0d segs %0d at %0d",
                 draw, issue_tag, issue_queue_index, issue_word_base, issue_word_count, issue_replay,
                 issue_seg_count, issue_seg_base);
          errors++;
        end
        // the model sends at most one non-zero word a draw, its last
        if (issue_nonzero_words != 13'(nonzero_of[draw])) begin
          $error("draw %0d issued with %0d non-zero words, expected %0d",
                 draw, issue_nonzero_words, nonzero_of[draw]);
          errors++;
        end
        issue_list.push_back(draw);
        issued_draws.push_back(draw);
        issued_count++;
        next_issue++;
      end
    end

    // credit beat, as registered at the last edge
    if (pp_credit_valid) begin
      if (pp_credit_draw) begin
        int draw;
        draw = tags_back;
        if (expand_of[draw] ? !(draw < next_issue && !issue_list_has(draw)) : !draw_complete(draw)) begin
          $error("tag of draw %0d returned early: expand %0d issued %0d pushed %0d words %0d/%0d segs %0d/%0d", draw, expand_of[draw], next_issue, pushed, words_sent[draw], words_of[draw], segs_sent[draw], segs_of[draw]);
          errors++;
        end
        if (pp_credit_segs != 9'(segs_of[draw])) begin
          $error("draw %0d returned %0d records, not %0d", draw, pp_credit_segs, segs_of[draw]);
          errors++;
        end
        tags_back++;
        tags_held--;
        segs_held -= segs_of[draw];
      end
      returned += pp_credit_words;
      words_held -= pp_credit_words;
      while (checked_word < returned) begin
        int draw;
        int offset;
        while (base_of[checked_draw + 1] <= checked_word) begin
          checked_draw++;
        end
        draw = checked_draw;
        offset = checked_word - base_of[draw];
        if (expand_of[draw] && !replay_of[draw] ? offset >= landed_total[draw]
                                                : !(draw_complete(draw) && draw < next_issue_bound(draw))) begin
          $error("word %0d of draw %0d returned before it was done", offset, draw);
          errors++;
        end
        checked_word++;
      end
    end

    // idle is registered, and sees a write one edge after the bench sends it
    if (intake_idle && busy_history[1]) begin
      $error("idle while draw %0d is outstanding", tags_back);
      errors++;
    end
    busy_history = {busy_history[0], model_busy()};

    retired_total += retired_count;
    if (retired_count > retired_most) begin
      retired_most = retired_count;
    end
    if (side_full) begin
      $error("side table full");
      errors++;
    end
  endtask

  bit [1:0] busy_history;

  function automatic bit model_busy();
    if (pushed != tags_back) begin
      return 1'b1;
    end
    for (int draw = tags_back; draw < started; draw++) begin
      if (words_sent[draw] != 0 || segs_sent[draw] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit issue_list_has(int draw);
    foreach (issue_list[i]) begin
      if (issue_list[i] == draw) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every older expanded draw is issued when a skipped draw's words may go back.
  function automatic int next_issue_bound(int draw);
    int first_waiting;
    first_waiting = next_issue;
    while (first_waiting < DRAWS && !expand_of[first_waiting]) begin
      first_waiting++;
    end
    return draw < first_waiting ? draw + 1 : 0;
  endfunction

  always @(posedge clk) begin
    if (!rst && push) begin
      pushed <= pushed + 1;
    end
  end

  initial begin
    errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (tags_back < DRAWS && cycle < 400000) begin
      @(posedge clk);
      cycle++;
    end
    repeat (10) @(posedge clk);
    if (tags_back != DRAWS) begin
      $error("stopped at %0d of %0d draws, %0d issued", tags_back, DRAWS, issued_count);
      errors++;
    end
    if (returned != base_of[DRAWS]) begin
      $error("%0d word credits returned, %0d expected", returned, base_of[DRAWS]);
      errors++;
    end
    if (retired_total != DRAWS) begin
      $error("%0d draws counted as retired, %0d expected", retired_total, DRAWS);
      errors++;
    end
    if (retired_most < WINDOW - 2) begin
      $error("widest retire was %0d draws", retired_most);
      errors++;
    end
    if (!intake_idle) begin
      $error("not idle at the end");
      errors++;
    end
    $display("WINDOW %0d: %0d draws in %0d cycles, %0d issued, widest retire %0d, %0d errors",
             WINDOW, DRAWS, cycle, issued_count, retired_most, errors);
    if (errors != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
