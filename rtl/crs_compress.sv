// Survivor compress: picks up to four surviving primitives a cycle from a
// 256-bit window made of the remainder of the current pair and the pair at
// the head of the pair buffer. Saturating nibble counts, a prefix over the 64
// nibbles and a per-bit compare find the first four survivors and clear them,
// and the window moves on by one pair whenever the current pair is used up,
// so a zero pair passes in one cycle. A group whose draw may still end
// without another survivor waits in the group register until that is known,
// so that the draw's last primitive carries its flag.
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
  output logic [11:0]        beat_draw_id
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
  logic         current_emitted;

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
  logic [255:0] window;

  assign take_head  = current_valid ? (pair_valid & ~current_last) : pair_valid;
  assign start_draw = ~current_valid & pair_valid & pair_first;
  // current_bits is cleared whenever the window has no current pair
  assign window     = {take_head ? pair_bits : 128'd0, current_bits};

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

  // Sklansky prefix over the nibbles
  always_comb begin
    logic [63:0][3:0] work;
    logic [63:0][3:0] next;
    work = count;
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < 64; n++) begin
        if (((n >> level) & 1) == 1)
          next[n] = count_add(work[((n >> (level + 1)) << (level + 1)) + (1 << level) - 1], work[n]);
        else
          next[n] = work[n];
      end
      work = next;
    end
    for (int n = 0; n < 64; n++) begin
      upto[n]  = work[n];
      prior[n] = (n == 0) ? 4'd0 : work[(n == 0) ? 0 : n - 1];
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
    high_total   = high_tree[0];
    window_many  = low_total[4] | high_total[4] | (low_total[3] & high_total[0]) |
                   (low_total[2] & high_total[1]) | (low_total[1] & high_total[2]) |
                   (low_total[0] & high_total[3]);
  end

  // Lane positions

  logic [3:0]       group_lanes;
  logic [3:0][7:0]  group_position;

  always_comb begin
    group_lanes = upto[63];
    for (int k = 0; k < 4; k++) begin
      group_position[k] = 8'd0;
      for (int n = 0; n < 64; n++) begin
        logic [1:0] rank;
        logic       here;
        here = upto[n][k] & ~prior[n][k];
        case (prior[n][2:0])
          3'b001:  rank = 2'(k - 1);
          3'b011:  rank = 2'(k - 2);
          3'b111:  rank = 2'(k - 3);
          default: rank = 2'(k);
        endcase
        if (here)
          group_position[k] = group_position[k] | {6'(n), nibble_pick(nibble[n], rank)};
      end
    end
  end

  // Window move and draw end

  logic advance;
  logic more_left;
  logic draw_end;
  logic group_has;
  logic group_token;
  logic emitted_before;
  logic stage_enable;

  assign advance        = ~current_valid | ~low_total[4];
  assign more_left      = ~advance | window_many;
  assign draw_end       = advance & ~window_many &
                          ((current_valid & current_last) | (take_head & pair_last));
  assign group_has      = group_lanes[0];
  assign emitted_before = start_draw ? 1'b0 : current_emitted;
  assign group_token    = draw_end & ~group_has & ~emitted_before;

  // Group register

  logic              group_valid;
  logic              group_known;
  logic              group_last;
  logic [3:0]        group_lanes_q;
  logic [3:0][7:0]   group_position_q;
  logic [3:0][15:0]  group_inst_q;
  logic [3:0][11:0]  group_word_q;
  logic [2:0]        group_shift;
  logic [1:0]        group_topology;
  logic              group_replay;
  logic              group_segmented;
  logic [15:0]       group_first_inst;
  logic [31:0]       group_index_base;
  logic [11:0]       group_draw_id;

  logic decode_ready;
  logic group_leave;
  logic group_leave_last;

  assign stage_enable     = ~group_valid | decode_ready;
  assign group_leave      = group_valid & decode_ready & (group_known | group_has | draw_end);
  assign group_leave_last = group_known ? group_last : (draw_end & ~group_has);

  assign pair_pop = stage_enable & take_head & advance;
  assign info_pop = stage_enable & start_draw;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid   <= 1'b0;
      current_emitted <= 1'b0;
    end else if (stage_enable) begin
      if (advance) begin
        current_valid <= take_head & ~draw_end;
      end
      if (start_draw | group_has) begin
        current_emitted <= group_has;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_bits <= 128'd0;
    end else if (stage_enable) begin
      if (~advance)
        current_bits <= remain[127:0];
      else if (take_head & ~draw_end)
        current_bits <= remain[255:128];
      else
        current_bits <= 128'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      if (advance & take_head) begin
        current_last  <= pair_last;
        current_inst0 <= pair_inst0;
        current_inst1 <= pair_inst1;
        current_word0 <= pair_word0;
        current_word1 <= pair_word1;
      end
      if (start_draw) begin
        draw_shift      <= info_shift;
        draw_topology   <= info_topology;
        draw_replay     <= info_replay;
        draw_segmented  <= info_segmented;
        draw_first_inst <= info_first_inst;
        draw_index_base <= info_index_base;
        draw_draw_id    <= info_draw_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else if (stage_enable) begin
      if (group_has | group_token) begin
        group_valid <= 1'b1;
      end else if (group_leave) begin
        group_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_enable & (group_has | group_token)) begin
      group_known      <= draw_end | more_left;
      group_last       <= draw_end;
      group_lanes_q    <= group_lanes;
      group_position_q <= group_position;
      group_inst_q     <= {pair_inst1, pair_inst0, current_inst1, current_inst0};
      group_word_q     <= {pair_word1, pair_word0, current_word1, current_word0};
      group_shift      <= start_draw ? info_shift      : draw_shift;
      group_topology   <= start_draw ? info_topology   : draw_topology;
      group_replay     <= start_draw ? info_replay     : draw_replay;
      group_segmented  <= start_draw ? info_segmented  : draw_segmented;
      group_first_inst <= start_draw ? info_first_inst : draw_first_inst;
      group_index_base <= start_draw ? info_index_base : draw_index_base;
      group_draw_id    <= start_draw ? info_draw_id    : draw_draw_id;
    end
  end

  // Decode into instance and primitive

  logic [3:0][15:0] decode_inst;
  logic [3:0][17:0] decode_prim;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0]  word;
      logic [5:0]  bit_index;
      logic [5:0]  low_mask;
      word        = group_position_q[k][7:6];
      bit_index   = group_position_q[k][5:0];
      low_mask    = 6'(7'(1 << group_shift) - 7'd1);
      decode_inst[k] = group_inst_q[word] | 16'(bit_index >> group_shift);
      decode_prim[k] = {group_word_q[word], bit_index & low_mask};
    end
  end

  assign decode_ready = ~beat_valid | beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (decode_ready) begin
      beat_valid <= group_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (group_leave) begin
      beat_lanes      <= group_lanes_q;
      beat_last       <= group_leave_last;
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
