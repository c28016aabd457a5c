// Draw replay: takes one issued draw at a time, reads its descriptor and its
// mask words two at a time into a six-entry pair buffer, and tags each word
// with the instance and primitive of its bit 0. A read is issued only into a
// free entry, and the next draw is accepted as soon as every read of the
// current one has gone out. A draw that replays in full reads no mask word:
// its pairs are made at landing from the primitive and instance counts.
// A pair without survivors is dropped at landing, and the draw's count of
// non-zero words puts its last flag on the last pair that has any. The
// buffer head is a register of its own, so the compress reads it straight
// from flops. The two pairs queued behind it can leave together with it.
module crs_replay (
  input  logic         clk,
  input  logic         rst,

  // issue from the scoreboard
  input  logic         issue_valid,
  output logic         issue_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   issue_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   issue_queue_index,
  input  logic [11:0]  issue_word_base,
  input  logic [12:0]  issue_word_count,
  input  logic [12:0]  issue_nonzero_words,
  input  logic         issue_replay,
  input  logic [7:0]   issue_seg_base,
  input  logic [8:0]   issue_seg_count,

  // descriptor queue read port
  output logic         desc_rd_valid,
  output logic [6:0]   desc_rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // mask store read port
  output logic         mask_rd_valid,
  output logic [11:0]  mask_rd_addr,
  input  logic [63:0]  mask_rd_data0,
  input  logic [63:0]  mask_rd_data1,
  input  logic         mask_rd_nonzero0,
  input  logic         mask_rd_nonzero1,

  // back to the intake side
  output logic [1:0]   landed_words,
  output logic         draw_done,

  // segment walk
  output logic         walk_push,
  output logic [7:0]   walk_seg_base,
  output logic [8:0]   walk_seg_count,
  input  logic         walk_room,
  output logic         walk_info_valid,
  output logic [15:0]  walk_first_inst,
  output logic [15:0]  walk_inst_count,

  // pair buffer head
  output logic         pair_valid,
  output logic [127:0] pair_bits,
  output logic         pair_first,
  output logic         pair_last,
  output logic [15:0]  pair_inst0,
  output logic [15:0]  pair_inst1,
  output logic [11:0]  pair_word0,
  output logic [11:0]  pair_word1,
  input  logic         pair_pop,

  // pair queued behind the head
  output logic         behind_valid,
  output logic [127:0] behind_bits,
  output logic         behind_last,
  output logic [15:0]  behind_inst0,
  output logic [15:0]  behind_inst1,
  output logic [11:0]  behind_word0,
  output logic [11:0]  behind_word1,
  input  logic         behind_pop,

  // second pair queued behind the head
  output logic         second_valid,
  output logic [127:0] second_bits,
  output logic         second_last,
  output logic [15:0]  second_inst0,
  output logic [15:0]  second_inst1,
  output logic [11:0]  second_word0,
  output logic [11:0]  second_word1,
  input  logic         second_pop,

  // draw information head
  output logic [2:0]   info_shift,
  output logic [1:0]   info_topology,
  output logic         info_replay,
  output logic         info_segmented,
  output logic [15:0]  info_first_inst,
  output logic [31:0]  info_index_base,
  output logic [11:0]  info_draw_id,
  input  logic         info_pop,

  // end of a draw at the output stage
  input  logic         draw_finished,
  output logic         replay_idle
);

  localparam int PAIRS = 6;
  localparam int INFOS = 4;

  function automatic logic [63:0] thermometer(input logic [6:0] fill);
    logic [63:0] bits;
    for (int b = 0; b < 64; b++)
      bits[b] = 7'(b) < fill;
    return bits;
  endfunction

  // Read side

  logic         issue_fire;
  logic         read_active;
  logic         read_replay;
  logic         read_first;
  logic [11:0]  read_addr;
  logic [12:0]  read_left;
  logic [2:0]   reserved;
  logic         room;
  logic         read_go;
  logic [12:0]  left_now;
  logic         replay_now;
  logic [11:0]  addr_now;
  logic         first_now;
  logic         read_active_next;

  assign issue_fire = issue_valid & issue_ready;
  assign room       = reserved != 3'(PAIRS);
  assign left_now   = issue_fire ? issue_word_count : read_left;
  assign replay_now = issue_fire ? issue_replay     : read_replay;
  assign addr_now   = issue_fire ? issue_word_base  : read_addr;
  assign first_now  = issue_fire | read_first;
  assign read_go    = room & (issue_fire | read_active);

  assign mask_rd_valid = read_go & ~replay_now;
  assign mask_rd_addr  = addr_now;
  assign desc_rd_valid = issue_fire;
  assign desc_rd_index = issue_queue_index;

  assign read_active_next = read_go ? (left_now > 13'd2) : (issue_fire | read_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else begin
      read_active <= read_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_addr   <= addr_now + 12'd2;
      read_left   <= left_now - 13'd2;
      read_replay <= replay_now;
      read_first  <= 1'b0;
    end else if (issue_fire) begin
      read_addr   <= issue_word_base;
      read_left   <= issue_word_count;
      read_replay <= issue_replay;
      read_first  <= 1'b1;
    end
  end

  // Read pipeline to landing

  logic [1:0] stage_valid;
  logic [1:0] stage_virtual;
  logic [1:0] stage_first;
  logic [1:0] stage_last;
  logic [1:0] stage_half;
  logic [1:0] desc_valid;
  logic [1:0] desc_replay;
  logic [1:0] desc_segmented;
  logic [1:0][12:0] desc_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'd0;
      desc_valid  <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[0], read_go};
      desc_valid  <= {desc_valid[0], issue_fire};
    end
  end

  always_ff @(posedge clk) begin
    stage_virtual  <= {stage_virtual[0], replay_now};
    stage_first    <= {stage_first[0], first_now};
    stage_last     <= {stage_last[0], left_now <= 13'd2};
    stage_half     <= {stage_half[0], left_now == 13'd1};
    desc_replay    <= {desc_replay[0], issue_replay};
    desc_segmented <= {desc_segmented[0], issue_seg_count != 9'd0};
    // a replaying draw makes every word non-zero
    desc_nonzero   <= {desc_nonzero[0], issue_replay ? issue_word_count : issue_nonzero_words};
  end

  // Descriptor at landing

  logic [19:0] prim_held;
  logic [5:0]  inst_held;
  logic [19:0] prim_count;
  logic [5:0]  inst_count;

  assign prim_count = desc_valid[1] ? desc_rd_data[22:3]  : prim_held;
  assign inst_count = desc_valid[1] ? desc_rd_data[28:23] : inst_held;

  always_ff @(posedge clk) begin
    if (desc_valid[1]) begin
      prim_held <= desc_rd_data[22:3];
      inst_held <= desc_rd_data[28:23];
    end
  end

  // Stride: a power of two up to 64 bits, a multiple of 64 above. Below 64
  // bits the mask of a primitive's place in its stride is the count less
  // one, smeared to the right, which keeps the fresh descriptor off adders.
  logic        wide;
  logic        two_words;
  logic [5:0]  count_less;
  logic [5:0]  stride_mask;
  logic [2:0]  narrow_shift;
  logic [2:0]  shift;
  logic [15:0] per_word;

  assign wide       = (|prim_count[19:7]) | (prim_count[6] & (|prim_count[5:0]));
  assign two_words  = ~(|prim_count[19:8]) & ~(prim_count[7] & (|prim_count[6:0]));
  assign count_less = 6'(prim_count[6:0] - 7'd1);

  always_comb begin
    stride_mask = count_less;
    for (int distance = 1; distance < 6; distance++)
      stride_mask = stride_mask | (count_less >> distance);
  end

  // The wide case is applied last, off the pattern and tail logic.
  assign narrow_shift[2] = stride_mask[3];
  assign narrow_shift[1] = stride_mask[5] | (stride_mask[1] & ~stride_mask[3]);
  assign narrow_shift[0] = (stride_mask[4] & ~stride_mask[5]) | (stride_mask[2] & ~stride_mask[3]) |
                           (stride_mask[0] & ~stride_mask[1]);
  assign shift           = wide ? 3'd6 : narrow_shift;
  assign per_word        = 16'd64 >> narrow_shift;

  // Later pairs step from the held descriptor, to keep the fresh descriptor
  // off the tag adders.
  logic        held_wide;
  logic [15:0] held_per_word;
  logic [11:0] held_last_word;
  logic [5:0]  held_less;
  logic [5:0]  held_mask;

  assign held_wide      = prim_held > 20'd64;
  assign held_less      = 6'(prim_held[6:0] - 7'd1);
  assign held_last_word = 12'((prim_held - 20'd1) >> 6);

  always_comb begin
    held_mask = held_less;
    for (int distance = 1; distance < 6; distance++)
      held_mask = held_mask | (held_less >> distance);
  end

  always_comb begin
    held_per_word = 16'd64;
    for (int b = 0; b < 6; b++)
      if (held_mask[b])
        held_per_word = held_per_word >> 1;
  end

  // Word tags

  logic [15:0] tag_inst0;
  logic [15:0] tag_inst1;
  logic [11:0] tag_word0;
  logic [11:0] tag_word1;
  logic [15:0] next_inst0;
  logic [15:0] next_inst1;
  logic [11:0] next_word0;
  logic [11:0] next_word1;

  // two words on from a word's tag
  function automatic logic [27:0] step_two(input logic [15:0] inst, input logic [11:0] word,
                                           input logic is_wide, input logic [15:0] inst_step,
                                           input logic [11:0] word_last);
    logic [12:0] word_two;
    word_two = {1'b0, word} + 13'd2;
    if (~is_wide)
      return {inst + (inst_step << 1), 12'd0};
    else if (word_two <= {1'b0, word_last})
      return {inst, word_two[11:0]};
    else if (word_two == {1'b0, word_last} + 13'd1)
      return {inst + 16'd1, 12'd0};
    else
      return {inst + 16'd1, 12'd1};
  endfunction

  always_comb begin
    if (stage_first[1]) begin
      next_inst0 = 16'd0;
      next_word0 = 12'd0;
      next_inst1 = wide ? 16'd0 : per_word;
      next_word1 = wide ? 12'd1 : 12'd0;
    end else begin
      {next_inst0, next_word0} = step_two(tag_inst0, tag_word0, held_wide, held_per_word, held_last_word);
      {next_inst1, next_word1} = step_two(tag_inst1, tag_word1, held_wide, held_per_word, held_last_word);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      tag_inst0 <= next_inst0;
      tag_inst1 <= next_inst1;
      tag_word0 <= next_word0;
      tag_word1 <= next_word1;
    end
  end

  // Full replay words

  logic [63:0] stride_pattern;
  logic [63:0] instance_tail;
  logic [63:0] stride_tail;
  logic [5:0]  tail_bits;
  logic        tail0;
  logic        tail1;
  logic [63:0] made0;
  logic [63:0] made1;

  always_comb begin
    for (int b = 0; b < 64; b++)
      stride_pattern[b] = (6'(b) & stride_mask) <= count_less;
  end

  assign tail_bits     = inst_count << narrow_shift;
  assign instance_tail = (tail_bits == 6'd0) ? '1 : thermometer({1'b0, tail_bits});
  assign stride_tail   = (prim_count[5:0] == 6'd0) ? '1 : thermometer({1'b0, prim_count[5:0]});

  // The first pair of a wide draw holds words 0 and 1, and word 1 ends the
  // stride only below 129 primitives.
  assign tail0 = ~stage_first[1] & (next_word0 == held_last_word);
  assign tail1 = stage_first[1] ? two_words : (next_word1 == held_last_word);

  // The draw's final word is word 0 of a half pair, else word 1 of its last pair.
  assign made0 = wide ? (tail0 ? stride_tail : '1)
                      : (stride_pattern & ((stage_last[1] & stage_half[1]) ? instance_tail : '1));
  assign made1 = wide ? (tail1 ? stride_tail : '1)
                      : (stride_pattern & (stage_last[1] ? instance_tail : '1));

  // Zero pairs and the last flag. A draw's pairs after the one that took
  // its last flag are dropped too, and its final pair is kept even when
  // empty, so that a draw whose count is wrong still ends exactly once.
  // The word flags come late from the crossbar, so everything else is
  // settled from registers and the flags only select.
  logic [63:0] land0;
  logic [63:0] land1;
  logic        word_nonzero0;
  logic        word_nonzero1;
  logic        one_nonzero;
  logic        two_nonzero;
  logic [12:0] nonzero_base;
  logic [12:0] nonzero_now;
  logic [1:0]  nonzero_taken;
  logic        base_one;
  logic        base_two;
  logic [12:0] nonzero_left;
  logic        count_reached;
  logic        draw_closed;
  logic        closed_now;
  logic        first_owed;
  logic        land_keep;
  logic        land_first;
  logic        land_last;
  logic        land_drop;

  assign land0 = stage_virtual[1] ? made0 : mask_rd_data0;
  assign land1 = stage_half[1] ? 64'd0 : (stage_virtual[1] ? made1 : mask_rd_data1);

  // The descriptor lands no later than the draw's first pair and after the
  // last pair of the draw before. The words of a landing are taken off the
  // count in the next cycle, from nonzero_taken, so the late flags end there.
  assign nonzero_now   = nonzero_left - 13'(nonzero_taken);
  assign nonzero_base  = desc_valid[1] ? desc_nonzero[1] : nonzero_now;
  assign base_one      = nonzero_base == 13'd1;
  assign base_two      = nonzero_base == 13'd2;

  // A made word always has its bit 0 set.
  assign word_nonzero0 = stage_virtual[1] | mask_rd_nonzero0;
  assign word_nonzero1 = ~stage_half[1] & (stage_virtual[1] | mask_rd_nonzero1);
  assign one_nonzero   = word_nonzero0 ^ word_nonzero1;
  assign two_nonzero   = word_nonzero0 & word_nonzero1;

  assign count_reached = (one_nonzero & base_one) | (two_nonzero & base_two);
  assign closed_now    = draw_closed & ~stage_first[1];
  assign land_keep     = ~closed_now & (word_nonzero0 | word_nonzero1 | stage_last[1]);
  assign land_first    = stage_first[1] | first_owed;
  assign land_last     = stage_last[1] | count_reached;
  assign land_drop     = stage_valid[1] & ~land_keep;

  always_ff @(posedge clk) begin
    if (desc_valid[1] | stage_valid[1]) begin
      nonzero_left  <= nonzero_base;
      nonzero_taken <= stage_valid[1] ? {two_nonzero, one_nonzero} : 2'd0;
    end
  end

  // Pair buffer: the head register and five entries behind it

  localparam int QUEUED    = PAIRS - 1;
  localparam int PAIR_BITS = 186;

  logic [QUEUED-1:0][PAIR_BITS-1:0] entry;
  logic [PAIR_BITS-1:0]             landing;
  logic [PAIR_BITS-1:0]             head;
  logic                             head_valid;
  logic [2:0]                       write_ptr;
  logic [3:0]                       write_sum;
  logic [2:0]                       read_ptr;
  logic [2:0]                       second_ptr;
  logic [2:0]                       third_ptr;
  logic [2:0]                       queued;
  logic [2:0]                       queued_pulled;
  logic [2:0]                       reserved_kept;
  logic [2:0]                       reserved_next;
  logic [1:0]                       leave;
  logic                             head_free;
  logic                             land_head;
  logic                             land_slot;
  logic                             refill;
  logic                             refill_second;
  logic [1:0]                       queue_pull;
  logic                             queue_push;

  assign landing = {land1, land0, land_first, land_last, next_inst0, next_inst1, next_word0, next_word1};

  // The entries at read_ptr and second_ptr go to the compress with
  // behind_pop and second_pop. With one of them taken the head refills from
  // the next entry. With both taken it refills a cycle later, to save a third
  // read port on the entries.
  assign second_ptr    = (read_ptr == 3'(QUEUED - 1)) ? 3'd0 : read_ptr + 3'd1;
  assign third_ptr     = (second_ptr == 3'(QUEUED - 1)) ? 3'd0 : second_ptr + 3'd1;
  assign leave         = 2'(behind_pop) + 2'(second_pop);
  assign head_free     = ~head_valid | pair_pop;
  assign refill        = head_free & ~behind_pop & (queued != 3'd0);
  assign refill_second = pair_pop & behind_pop & ~second_pop & (queued > 3'd1);
  assign queue_pull    = leave + 2'(refill | refill_second);
  assign land_slot     = stage_valid[1] & head_free & (3'(leave) == queued);
  assign land_head     = land_slot & land_keep;
  assign queue_push    = stage_valid[1] & land_keep & ~land_slot;

  // The free entry follows from read_ptr and queued, which keeps the late
  // keep flag off a pointer of its own.
  assign write_sum = 4'(read_ptr) + 4'(queued);
  assign write_ptr = (write_sum >= 4'(QUEUED)) ? 3'(write_sum - 4'(QUEUED)) : 3'(write_sum);

  // A dropped pair is written into the free entry at write_ptr all the same,
  // to keep the late drop decision off the write enables.
  always_ff @(posedge clk) begin
    if (stage_valid[1] & ~land_slot)
      entry[write_ptr] <= landing;
    if (refill)
      head <= entry[read_ptr];
    else if (refill_second)
      head <= entry[second_ptr];
    else if (land_slot)
      head <= landing;
  end

  // The late drop only picks one of two counts.
  assign reserved_kept = reserved + 3'(read_go) - 3'(pair_pop) - 3'(behind_pop) - 3'(second_pop);
  assign reserved_next = land_drop ? reserved_kept - 3'd1 : reserved_kept;
  assign queued_pulled = queued - 3'(queue_pull);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_ptr   <= 3'd0;
      queued     <= 3'd0;
      reserved   <= 3'd0;
      first_owed  <= 1'b0;
      draw_closed <= 1'b0;
    end else begin
      if (stage_valid[1]) begin
        first_owed  <= land_first & ~land_keep;
        draw_closed <= closed_now | land_last;
      end
      head_valid <= refill | refill_second | land_head | (head_valid & ~pair_pop);
      if (queue_pull == 2'd1)
        read_ptr <= second_ptr;
      else if (queue_pull == 2'd2)
        read_ptr <= third_ptr;
      queued   <= queue_push ? queued_pulled + 3'd1 : queued_pulled;
      reserved <= reserved_next;
    end
  end

  assign pair_valid = head_valid;
  assign {pair_bits, pair_first, pair_last, pair_inst0, pair_inst1, pair_word0, pair_word1} = head;

  // Entries behind the head. The compress knows from the head pair whether
  // a draw starts, so their first flags are not read.
  logic [PAIR_BITS-1:0] queue_head;
  logic [PAIR_BITS-1:0] queue_second;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 behind_first;
  logic                 second_first;
  /* verilator lint_on UNUSEDSIGNAL */

  assign queue_head   = entry[read_ptr];
  assign queue_second = entry[second_ptr];
  assign behind_valid = queued != 3'd0;
  assign second_valid = queued > 3'd1;
  assign {behind_bits, behind_first, behind_last, behind_inst0, behind_inst1, behind_word0, behind_word1} = queue_head;
  assign {second_bits, second_first, second_last, second_inst0, second_inst1, second_word0, second_word1} = queue_second;

  assign landed_words = (stage_valid[1] & ~stage_virtual[1]) ? (stage_half[1] ? 2'd1 : 2'd2) : 2'd0;

  // Draw information queue

  logic [INFOS-1:0][2:0]  info_shift_q;
  logic [INFOS-1:0][1:0]  info_topology_q;
  logic [INFOS-1:0]       info_replay_q;
  logic [INFOS-1:0]       info_segmented_q;
  logic [INFOS-1:0][15:0] info_first_inst_q;
  logic [INFOS-1:0][31:0] info_index_base_q;
  logic [INFOS-1:0][11:0] info_draw_id_q;
  logic [1:0]             info_write;
  logic [1:0]             info_read;
  logic [2:0]             info_reserved;
  logic [2:0]             info_reserved_next;

  // topology 3 is run as a list
  always_ff @(posedge clk) begin
    if (desc_valid[1]) begin
      info_shift_q[info_write]      <= shift;
      info_topology_q[info_write]   <= (desc_rd_data[2:1] == 2'd3) ? 2'd0 : desc_rd_data[2:1];
      info_replay_q[info_write]     <= desc_replay[1];
      info_segmented_q[info_write]  <= desc_segmented[1];
      info_first_inst_q[info_write] <= desc_rd_data[54:39];
      info_index_base_q[info_write] <= desc_rd_data[86:55];
      info_draw_id_q[info_write]    <= desc_rd_data[98:87];
    end
  end

  assign info_shift      = info_shift_q[info_read];
  assign info_topology   = info_topology_q[info_read];
  assign info_replay     = info_replay_q[info_read];
  assign info_segmented  = info_segmented_q[info_read];
  assign info_first_inst = info_first_inst_q[info_read];
  assign info_index_base = info_index_base_q[info_read];
  assign info_draw_id    = info_draw_id_q[info_read];

  assign info_reserved_next = info_reserved + 3'(issue_fire) - 3'(info_pop);

  // Draws in flight

  logic [3:0] in_flight;
  logic [3:0] in_flight_next;

  assign in_flight_next = in_flight + 4'(issue_fire) - 4'(draw_finished);

  always_ff @(posedge clk) begin
    if (rst) begin
      info_write    <= 2'd0;
      info_read     <= 2'd0;
      info_reserved <= 3'd0;
      in_flight     <= 4'd0;
      issue_ready   <= 1'b0;
    end else begin
      if (desc_valid[1])
        info_write <= info_write + 2'd1;
      if (info_pop)
        info_read <= info_read + 2'd1;
      info_reserved <= info_reserved_next;
      in_flight     <= in_flight_next;
      issue_ready   <= ~read_active_next & (info_reserved_next != 3'(INFOS)) & walk_room &
                       (in_flight_next != 4'd15);
    end
  end

  assign replay_idle = in_flight == 4'd0;
  assign draw_done   = draw_finished;

  // Segment walk

  assign walk_push      = issue_fire & (issue_seg_count != 9'd0);
  assign walk_seg_base  = issue_seg_base;
  assign walk_seg_count = issue_seg_count;

  assign walk_info_valid = desc_valid[1] & desc_segmented[1];
  assign walk_first_inst = desc_rd_data[54:39];
  assign walk_inst_count = desc_rd_data[38:23];

endmodule
