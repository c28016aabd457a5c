// Credit return to the prepass.
//
// Retired entries are walked in tag order, one a cycle, and each gives back its
// tag and segment records in one beat. An expanded draw is passed only after its
// draw_done, and the words of a skipped or replayed draw go back as the walk passes
// it, when every older word has gone back. Words that the expansion read go back as
// they land, which stays within the ring prefix that nobody reads any more, because
// every older draw has retired by then.

module crs_credit #(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst,

  // expansion
  input  logic [1:0]  landed_words,
  input  logic        draw_done,

  // dropped segment records
  input  logic        drop_valid,
  input  logic [5:0]  drop_tag,

  // scoreboard walk and release
  output logic [5:0]  walk_tag,
  input  logic        walk_retired,
  input  logic        walk_expanded,
  input  logic        walk_replay,
  input  logic [12:0] walk_words,
  input  logic [8:0]  walk_segs,
  output logic        free_valid,
  output logic [5:0]  free_tag,

  // credit port
  output logic        pp_credit_valid,
  output logic [12:0] pp_credit_words,
  output logic        pp_credit_draw,
  output logic [8:0]  pp_credit_segs,

  // idle for the memory test
  input  logic        draw_idle,
  input  logic        surv_idle,
  input  logic        seg_idle,
  input  logic        side_empty,
  input  logic        window_empty,
  output logic        intake_idle
);

  logic [5:0]  position;
  logic [5:0]  position_next;
  logic        current_retired;
  logic        current_expanded;
  logic        current_replay;
  logic [12:0] current_words;
  logic [8:0]  current_segs;
  logic [6:0]  done_pending;
  logic        pass;
  logic        return_words;
  logic        walk_drop;
  logic        free_drop;

  // Walk
  assign pass          = current_retired && (!current_expanded || done_pending != '0);
  assign return_words  = !current_expanded || current_replay;
  assign position_next = position == 6'(WINDOW - 1) ? '0 : position + 6'd1;
  assign walk_tag      = pass ? position_next : position;
  assign free_valid    = pass;
  assign free_tag      = position;

  // Drops meeting the walk
  assign walk_drop = drop_valid && drop_tag == walk_tag;
  assign free_drop = drop_valid && drop_tag == position;

  // The entry under the walk is read a cycle ahead, and only the walk frees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      position        <= '0;
      current_retired <= 1'b0;
      done_pending    <= '0;
    end else begin
      if (pass) begin
        position <= position_next;
      end
      current_retired <= walk_retired;
      done_pending    <= done_pending + 7'(draw_done) - 7'(pass && current_expanded);
    end
  end

  always_ff @(posedge clk) begin
    current_expanded <= walk_expanded;
    current_replay   <= walk_replay;
    current_words    <= walk_words;
    current_segs     <= walk_segs + 9'(walk_drop);
  end

  // Credit beat
  always_ff @(posedge clk) begin
    if (rst) begin
      pp_credit_valid <= 1'b0;
      pp_credit_words <= '0;
      pp_credit_draw  <= 1'b0;
      pp_credit_segs  <= '0;
    end else begin
      pp_credit_valid <= pass || landed_words != 2'd0;
      pp_credit_words <= 13'(landed_words) + (pass && return_words ? current_words : 13'd0);
      pp_credit_draw  <= pass;
      pp_credit_segs  <= pass ? current_segs + 9'(free_drop) : 9'd0;
    end
  end

  // Idle
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_idle <= 1'b0;
    end else begin
      intake_idle <= draw_idle && surv_idle && seg_idle && side_empty && window_empty
                     && done_pending == '0 && !pp_credit_valid;
    end
  end

endmodule
