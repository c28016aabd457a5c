// Survivor compress: picks up to four surviving primitives a cycle from the
// remainder of the current pair, the pair at the head of the pair buffer and
// the two pairs queued behind it. The replay drops zero pairs, so every pair
// here holds a survivor and a group of four never needs more than the first
// survivor of the fourth pair. Saturating nibble counts and a prefix over the
// current and head pairs clear their first four survivors, a prefix that
// counts to three tops the group up from the pair behind, and a find-first
// takes the fourth pair's first survivor. The pair that the group ends in
// becomes the current pair, less what the group took of it, and at a draw's
// end the next draw's first pair takes its place. The survivors taken are
// registered with their chunk ranks, and the second stage finds each lane's
// position and decodes it.
module crs_compress (
  input  logic               clk,
  input  logic               rst,

  // pair buffer head
  input  logic               pair_valid,
  input  logic [127:0]       pair_bits,
  input  logic               pair_first,
  input  logic               pair_last,
  input  logic [15:0]        pair_inst0,
  input  logic [15:0]        pair_inst1,
  input  logic [11:0]        pair_word0,
  input  logic [11:0]        pair_word1,
  output logic               pair_pop,

  // pair queued behind the head
  input  logic               behind_valid,
  input  logic [127:0]       behind_bits,
  input  logic               behind_last,
  input  logic [15:0]        behind_inst0,
  input  logic [15:0]        behind_inst1,
  input  logic [11:0]        behind_word0,
  input  logic [11:0]        behind_word1,
  output logic               behind_pop,

  // second pair queued behind the head
  input  logic               second_valid,
  input  logic [127:0]       second_bits,
  input  logic               second_last,
  input  logic [15:0]        second_inst0,
  input  logic [15:0]        second_inst1,
  input  logic [11:0]        second_word0,
  input  logic [11:0]        second_word1,
  output logic               second_pop,

  // draw information head
  input  logic [2:0]         info_shift,
  input  logic [1:0]         info_topology,
  input  logic               info_replay,
  input  logic               info_segmented,
  input  logic [15:0]        info_first_inst,
  input  logic [31:0]        info_index_base,
  input  logic [11:0]        info_draw_id,
  output logic               info_pop,

  // decoded beat to the lanes
  output logic               beat_valid,
  input  logic               beat_ready,
  output logic [3:0]         beat_lanes,
  output logic               beat_last,
  output logic [3:0][15:0]   beat_inst,
  output logic [3:0][17:0]   beat_prim,
  output logic [1:0]         beat_topology,
  output logic               beat_replay,
  output logic               beat_segmented,
  output logic [15:0]        beat_first_inst,
  output logic [31:0]        beat_index_base,
  output logic [11:0]        beat_draw_id,

  // block output waiting on its ready
  input  logic               output_held
);

  // Counts are kept as 4-bit thermometers (bit k set means at least k + 1),
  // saturating at four, so every combine is a small AND-OR.
  function automatic logic [3:0] count_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  function automatic logic reaches_four(input logic [3:0] a, input logic [3:0] b);
    return a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

  function automatic logic [4:0] wide_add(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    sum[4] = a[4] | b[4] | (a[3] & b[0]) | (a[2] & b[1]) | (a[1] & b[2]) | (a[0] & b[3]);
    return sum;
  endfunction

  function automatic logic [3:0] nibble_count(input logic [3:0] n);
    logic [3:0] count;
    count[0] = |n;
    count[1] = (n[0] & n[1]) | (n[0] & n[2]) | (n[0] & n[3]) |
               (n[1] & n[2]) | (n[1] & n[3]) | (n[2] & n[3]);
    count[2] = (n[0] & n[1] & n[2]) | (n[0] & n[1] & n[3]) |
               (n[0] & n[2] & n[3]) | (n[1] & n[2] & n[3]);
    count[3] = &n;
    return count;
  endfunction

  // position of the set bit of a given rank within a nibble
  function automatic logic [1:0] nibble_pick(input logic [3:0] n, input logic [1:0] rank);
    logic [1:0] position;
    logic [2:0] seen;
    position = 2'd0;
    seen = 3'd0;
    for (int b = 0; b < 4; b++) begin
      if (n[b]) begin
        if (seen[1:0] == rank && seen[2] == 1'b0)
          position = 2'(b);
        seen = seen + 3'd1;
      end
    end
    return position;
  endfunction

  // Stage 1 state

  logic         current_valid;
  logic [127:0] current_bits;
  logic         current_last;
  logic [15:0]  current_inst0;
  logic [15:0]  current_inst1;
  logic [11:0]  current_word0;
  logic [11:0]  current_word1;

  logic [2:0]   draw_shift;
  logic [1:0]   draw_topology;
  logic         draw_replay;
  logic         draw_segmented;
  logic [15:0]  draw_first_inst;
  logic [31:0]  draw_index_base;
  logic [11:0]  draw_draw_id;

  // Window

  logic         take_head;
  logic         start_draw;
  logic         advance;
  logic [255:0] window;

  assign take_head  = current_valid ? (pair_valid & ~current_last) : pair_valid;
  assign start_draw = ~current_valid & pair_valid & pair_first;
  // current_bits is cleared whenever the window has no current pair. The head
  // enters ungated, and take_head only selects at the last prefix level and
  // the totals, to keep its fan-out off the front of the prefix.
  assign window     = {pair_bits, current_bits};

  // Nibble counts and prefix

  logic [63:0][3:0] nibble;
  logic [63:0][3:0] count;
  logic [63:0][3:0] prior;
  logic [63:0][3:0] upto;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      nibble[n] = window[4 * n +: 4];
      count[n]  = nibble_count(nibble[n]);
    end
  end

  // Sklansky prefix within each half, then the halves joined
  logic [63:0][3:0] joined;

  always_comb begin
    logic [63:0][3:0] work;
    logic [63:0][3:0] next;
    work = count;
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < 64; n++) begin
        if (((n >> level) & 1) == 1)
          next[n] = count_add(work[((n >> (level + 1)) << (level + 1)) + (1 << level) - 1], work[n]);
        else
          next[n] = work[n];
      end
      work = next;
    end
    for (int n = 0; n < 64; n++)
      joined[n] = (n < 32) ? work[n] : count_add(work[31], work[n]);
    for (int n = 0; n < 64; n++) begin
      upto[n]  = (n < 32 || take_head) ? joined[n] : work[31];
      prior[n] = (n == 0) ? 4'd0 : joined[(n == 0) ? 0 : n - 1];
    end
  end

  // Remainder after this cycle

  logic [255:0] remain;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      for (int b = 0; b < 4; b++) begin
        logic [3:0] partial;
        partial = 4'd0;
        for (int c = 0; c < b; c++)
          partial = count_add(partial, {3'd0, nibble[n][c]});
        remain[4 * n + b] = nibble[n][b] & reaches_four(prior[n], partial);
      end
    end
  end

  // Totals to five, for the window move and the last flag

  logic [31:0][4:0] low_tree;
  logic [31:0][4:0] high_tree;
  logic [4:0]       low_total;
  logic [4:0]       high_total;
  logic             window_many;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      low_tree[n]  = {1'b0, count[n]};
      high_tree[n] = {1'b0, count[n + 32]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        low_tree[n]  = wide_add(low_tree[2 * n], low_tree[2 * n + 1]);
        high_tree[n] = wide_add(high_tree[2 * n], high_tree[2 * n + 1]);
      end
    end
    low_total    = low_tree[0];
    high_total   = take_head ? high_tree[0] : 5'd0;
    window_many  = low_total[4] | high_total[4] | (low_total[3] & high_total[0]) |
                   (low_total[2] & high_total[1]) | (low_total[1] & high_total[2]) |
                   (low_total[0] & high_total[3]);
  end

  // Pair behind the head

  function automatic logic [2:0] small_add(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    return sum;
  endfunction

  logic             behind_in;
  logic [31:0][2:0] behind_prior;
  logic [2:0]       behind_count;
  logic             room_one;
  logic             room_two;
  logic             behind_used;
  logic [127:0]     behind_taken;
  logic [127:0]     behind_rest;
  logic [3:0]       behind_lanes;

  // The pair behind joins the group only while the draw goes on into it. The
  // current and head pairs leave it at most two lanes when neither is empty,
  // so its counts stop at three.
  assign behind_in = take_head & ~pair_last & behind_valid;
  assign room_one  = ~upto[63][3];
  assign room_two  = ~upto[63][2];

  always_comb begin
    logic [31:0][2:0] work;
    logic [31:0][2:0] next;
    for (int n = 0; n < 32; n++)
      work[n] = nibble_count(behind_bits[4 * n +: 4])[2:0];
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < 32; n++) begin
        if (((n >> level) & 1) == 1)
          next[n] = small_add(work[((n >> (level + 1)) << (level + 1)) + (1 << level) - 1], work[n]);
        else
          next[n] = work[n];
      end
      work = next;
    end
    behind_count = work[31];
    for (int n = 0; n < 32; n++)
      behind_prior[n] = (n == 0) ? 3'd0 : work[(n == 0) ? 0 : n - 1];
  end

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      for (int b = 0; b < 4; b++) begin
        logic [2:0] partial;
        logic [2:0] ahead;
        partial = 3'd0;
        for (int c = 0; c < b; c++)
          partial = small_add(partial, {2'd0, behind_bits[4 * n + c]});
        ahead = small_add(behind_prior[n], partial);
        behind_taken[4 * n + b] = behind_in & behind_bits[4 * n + b] &
                                  ((~ahead[0] & room_one) | (~ahead[1] & room_two));
      end
    end
  end

  assign behind_rest  = behind_bits & ~behind_taken;
  assign behind_used  = ~behind_count[0] | (~behind_count[1] & room_one) | (~behind_count[2] & room_two);
  assign behind_lanes = count_add(upto[63], {2'd0, behind_in & behind_count[1] & room_two,
                                             behind_in & behind_count[0] & room_one});

  // Second pair behind the head: its first survivor only

  logic             second_in;
  logic             second_take;
  logic [31:0]      second_any;
  logic [31:0]      second_ahead;
  logic [127:0]     second_first;
  logic             second_many;
  logic [6:0]       second_position;
  logic [127:0]     second_rest;
  logic             second_has;
  logic             second_used;

  always_comb begin
    logic [31:0] work;
    logic [31:0] next;
    logic        two;
    for (int n = 0; n < 32; n++)
      second_any[n] = |second_bits[4 * n +: 4];
    work = second_any;
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < 32; n++) begin
        if (((n >> level) & 1) == 1)
          next[n] = work[((n >> (level + 1)) << (level + 1)) + (1 << level) - 1] | work[n];
        else
          next[n] = work[n];
      end
      work = next;
    end
    two = 1'b0;
    for (int n = 0; n < 32; n++) begin
      second_ahead[n] = (n == 0) ? 1'b0 : work[(n == 0) ? 0 : n - 1];
      two = two | nibble_count(second_bits[4 * n +: 4])[1] | (second_any[n] & second_ahead[n]);
    end
    second_many = two;
    second_position = 7'd0;
    for (int n = 0; n < 32; n++) begin
      for (int b = 0; b < 4; b++) begin
        second_first[4 * n + b] = second_bits[4 * n + b] & ~second_ahead[n] &
                                  ~|(second_bits[4 * n +: 4] & 4'((1 << b) - 1));
        if (second_first[4 * n + b])
          second_position = second_position | 7'(4 * n + b);
      end
    end
  end

  // The second pair gives a survivor only as the fourth lane.
  assign second_has  = |second_any;
  assign second_in   = behind_in & ~window_many & behind_used & ~behind_last & second_valid;
  assign second_take = second_in & second_has & behind_lanes[2] & ~behind_lanes[3];
  assign second_rest = second_bits & ~({128{second_take}} & second_first);
  assign second_used = ~second_has | (second_take & ~second_many);

  // Survivors taken this cycle, and the survivor count ahead of each 16-bit chunk

  logic [255:0]     taken;
  logic [23:0][3:0] chunk_prior;
  logic [3:0]       lanes;

  // Head bits taken without take_head are never picked, because the chunk
  // counts ahead of them do not rise.
  assign taken = window & ~remain;
  assign lanes = {behind_lanes[3] | second_take, behind_lanes[2:0]};

  always_comb begin
    chunk_prior[0] = 4'd0;
    for (int c = 1; c < 16; c++)
      chunk_prior[c] = upto[4 * c - 1];
    chunk_prior[16] = upto[63];
    for (int c = 17; c < 24; c++)
      chunk_prior[c] = count_add(upto[63], {1'b0, behind_prior[4 * (c - 16)]});
  end

  // Window move and draw end

  logic        draw_end;
  logic        group_has;
  logic        group_token;
  logic        group_load;
  logic        stage_enable;
  logic        decode_ready;

  assign advance   = ~current_valid | ~low_total[4];
  assign draw_end  = advance & ~window_many &
                     ((current_valid & current_last) | (take_head & pair_last) |
                      (behind_in & behind_last & behind_used) | (second_in & second_last & second_used));
  assign group_has = lanes[0];

  // Next draw's first pair. It comes from the head when the draw ends in the
  // current pair, and otherwise from the entry after the pair that the draw
  // ends in, once the group has used up every pair up to it. A draw that
  // starts and ends in the same cycle is left out, because the next draw's
  // information is not yet at the head of its queue.
  logic head_after_last;
  logic next_from_head;
  logic next_from_behind;
  logic next_from_second;
  logic behind_load;
  logic second_load;
  logic start_next;

  assign head_after_last  = current_valid & current_last;
  assign next_from_head   = advance & head_after_last & pair_valid;
  assign behind_load      = stage_enable & take_head & behind_valid & ~(pair_last & start_draw) & ~window_many;
  assign second_load      = stage_enable & behind_in & ~window_many & behind_used & second_valid &
                            ~(behind_last & start_draw);
  assign next_from_behind = behind_load & pair_last;
  assign next_from_second = second_load & behind_last;
  assign start_next       = next_from_head | next_from_behind | next_from_second;

  // Stall fill. While the beat register or the block output is held, a
  // draw's first pair at the head goes whole into an idle current half
  // without a group, so the first beat after the stall sees one pair more.
  // A draw on an idle block never waits. The output is seen a cycle late, to
  // keep the port off the stage enables.
  logic stall_fill;
  logic stall_wait;
  logic output_held_q;

  always_ff @(posedge clk) begin
    if (rst)
      output_held_q <= 1'b0;
    else
      output_held_q <= output_held;
  end

  assign stall_fill = (~decode_ready | output_held_q) & pair_valid & ~current_valid & pair_first;

  // A draw that ends without a survivor left still sends a last flag, on a
  // token without lanes, so that its end is never lost.
  assign group_token = draw_end & ~group_has;
  assign group_load  = group_has | draw_end;

  // Group register

  logic              group_valid;
  logic              group_last;
  logic [3:0]        group_lanes;
  logic [383:0]      group_taken;
  logic [23:0][3:0]  group_prior;
  logic [5:0][15:0]  group_inst_q;
  logic [5:0][11:0]  group_word_q;
  logic              group_second;
  logic [15:0]       group_second_inst;
  logic [11:0]       group_second_word;
  logic [5:0]        group_second_bit;
  logic [2:0]        group_shift;
  logic [1:0]        group_topology;
  logic              group_replay;
  logic              group_segmented;
  logic [15:0]       group_first_inst;
  logic [31:0]       group_index_base;
  logic [11:0]       group_draw_id;

  // Stall wait. While the beat register or the block output is held, a draw
  // that goes on past the four pairs waits for its next pair to land,
  // because a short group made now would leave no sooner.
  assign stall_wait = (~decode_ready | output_held_q) & current_valid & ~current_last &
                      (~pair_valid | (~pair_last & ~behind_valid) |
                       (~pair_last & ~behind_last & ~second_valid));

  // A group can leave in a stall fill cycle, because the fill looks at the
  // output as well as at the beat register.
  assign stage_enable = (~group_valid | decode_ready) & ~stall_fill & ~stall_wait;

  assign pair_pop   = (stage_enable & advance & pair_valid) | stall_fill;
  assign behind_pop = behind_load;
  assign second_pop = second_load;
  assign info_pop   = (stage_enable & (start_draw | start_next)) | stall_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (stage_enable) begin
      if (advance) begin
        current_valid <= start_next | (take_head & ~draw_end);
      end
    end else if (stall_fill) begin
      current_valid <= 1'b1;
    end
  end

  // The window is used up whenever a pair is ORed in, so the late remainder
  // stays on a short path to the flops. The pairs behind come in less the
  // survivors that the group took of them.
  logic [127:0] current_next;

  assign current_next = ({128{~advance}} & remain[127:0]) |
                        ({128{advance & take_head}} & remain[255:128]) |
                        ({128{next_from_head | stall_fill}} & pair_bits) |
                        ({128{behind_load}} & behind_rest) |
                        ({128{second_load}} & second_rest);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_bits <= 128'd0;
    end else if (stage_enable | stall_fill) begin
      current_bits <= current_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      current_last  <= second_load ? second_last  : behind_load ? behind_last  : pair_last;
      current_inst0 <= second_load ? second_inst0 : behind_load ? behind_inst0 : pair_inst0;
      current_inst1 <= second_load ? second_inst1 : behind_load ? behind_inst1 : pair_inst1;
      current_word0 <= second_load ? second_word0 : behind_load ? behind_word0 : pair_word0;
      current_word1 <= second_load ? second_word1 : behind_load ? behind_word1 : pair_word1;
    end
    if (info_pop) begin
      draw_shift      <= info_shift;
      draw_topology   <= info_topology;
      draw_replay     <= info_replay;
      draw_segmented  <= info_segmented;
      draw_first_inst <= info_first_inst;
      draw_index_base <= info_index_base;
      draw_draw_id    <= info_draw_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (~group_valid | decode_ready) begin
      group_valid <= stage_enable & group_load;
    end
  end

  // The group data loads whenever the stage moves, to keep the late group
  // decision off the enables of its flops; group_valid qualifies it.
  always_ff @(posedge clk) begin
    if (stage_enable) begin
      group_last        <= draw_end;
      group_lanes       <= group_token ? 4'd0 : lanes;
      group_taken       <= {behind_taken, taken};
      group_prior       <= chunk_prior;
      group_inst_q      <= {behind_inst1, behind_inst0, pair_inst1, pair_inst0, current_inst1, current_inst0};
      group_word_q      <= {behind_word1, behind_word0, pair_word1, pair_word0, current_word1, current_word0};
      group_second      <= second_take;
      group_second_inst <= second_position[6] ? second_inst1 : second_inst0;
      group_second_word <= second_position[6] ? second_word1 : second_word0;
      group_second_bit  <= second_position[5:0];
      group_shift       <= start_draw ? info_shift      : draw_shift;
      group_topology    <= start_draw ? info_topology   : draw_topology;
      group_replay      <= start_draw ? info_replay     : draw_replay;
      group_segmented   <= start_draw ? info_segmented  : draw_segmented;
      group_first_inst  <= start_draw ? info_first_inst : draw_first_inst;
      group_index_base  <= start_draw ? info_index_base : draw_index_base;
      group_draw_id     <= start_draw ? info_draw_id    : draw_draw_id;
    end
  end

  // Lane positions: the chunk that holds each lane, then the lane's bit in it

  function automatic logic [3:0] chunk_pick(input logic [15:0] bits, input logic [1:0] rank);
    logic [3:0][3:0] nibbles;
    logic [3:0][3:0] lower;
    logic [3:0][3:0] through;
    logic [3:0]      position;
    for (int n = 0; n < 4; n++)
      nibbles[n] = nibble_count(bits[4 * n +: 4]);
    lower[0]  = 4'd0;
    lower[1]  = nibbles[0];
    lower[2]  = count_add(nibbles[0], nibbles[1]);
    lower[3]  = count_add(lower[2], nibbles[2]);
    position = 4'd0;
    for (int n = 0; n < 4; n++) begin
      logic [1:0] inner;
      through[n] = count_add(lower[n], nibbles[n]);
      case (lower[n][2:0])
        3'b001:  inner = rank - 2'd1;
        3'b011:  inner = rank - 2'd2;
        3'b111:  inner = rank - 2'd3;
        default: inner = rank;
      endcase
      if (~lower[n][rank] & through[n][rank])
        position = position | {2'(n), nibble_pick(bits[4 * n +: 4], inner)};
    end
    return position;
  endfunction

  logic [3:0][8:0] lane_position;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] bits;
      logic [1:0]  rank;
      logic [4:0]  chunk;
      bits  = 16'd0;
      rank  = 2'd0;
      chunk = 5'd0;
      for (int c = 0; c < 24; c++) begin
        logic [3:0] after;
        logic [1:0] prior_count;
        after = (c == 23) ? group_lanes : group_prior[(c == 23) ? 23 : c + 1];
        prior_count = 2'(group_prior[c][0]) + 2'(group_prior[c][1]) + 2'(group_prior[c][2]);
        if (~group_prior[c][k] & after[k]) begin
          bits  = bits | group_taken[16 * c +: 16];
          rank  = rank | 2'(2'(k) - prior_count);
          chunk = chunk | 5'(c);
        end
      end
      lane_position[k] = {chunk, chunk_pick(bits, rank)};
    end
  end

  // Decode into instance and primitive

  logic [3:0][15:0] decode_inst;
  logic [3:0][17:0] decode_prim;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]  word;
      logic [5:0]  bit_index;
      logic [5:0]  low_mask;
      logic [15:0] word_inst;
      logic [11:0] word_base;
      word        = lane_position[k][8:6];
      bit_index   = lane_position[k][5:0];
      low_mask    = 6'(7'(1 << group_shift) - 7'd1);
      // words 6 and 7 never occur
      word_inst   = word[2] ? group_inst_q[{2'b10, word[0]}] : group_inst_q[word[1:0]];
      word_base   = word[2] ? group_word_q[{2'b10, word[0]}] : group_word_q[word[1:0]];
      if (k == 3 && group_second) begin
        bit_index = group_second_bit;
        word_inst = group_second_inst;
        word_base = group_second_word;
      end
      decode_inst[k] = word_inst | 16'(bit_index >> group_shift);
      decode_prim[k] = {word_base, bit_index & low_mask};
    end
  end

  assign decode_ready = ~beat_valid | beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (decode_ready) begin
      beat_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid & decode_ready) begin
      beat_lanes      <= group_lanes;
      beat_last       <= group_last;
      beat_inst       <= decode_inst;
      beat_prim       <= decode_prim;
      beat_topology   <= group_topology;
      beat_replay     <= group_replay;
      beat_segmented  <= group_segmented;
      beat_first_inst <= group_first_inst;
      beat_index_base <= group_index_base;
      beat_draw_id    <= group_draw_id;
    end
  end

endmodule
