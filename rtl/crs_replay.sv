// Draw replay: takes one issued draw at a time, reads its descriptor and its
// mask words two at a time into a six-entry pair buffer, and tags each word
// with the instance and primitive of its bit 0. A read is issued only into a
// free entry, and the next draw is accepted as soon as every read of the
// current one has gone out. A draw that replays in full reads no mask word:
// its pairs are made at landing from the primitive and instance counts.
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

  // back to the intake side
  output logic [1:0]   landed_words,
  output logic         draw_done,

  // segment walk
  output logic         walk_push,
  output logic [7:0]   walk_seg_base,
  output logic [8:0]   walk_seg_count,
  input  logic         walk_room,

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
  end

  // Descriptor at landing

  logic [19:0] prim_held;
  logic [15:0] inst_held;
  logic [19:0] prim_count;
  logic [15:0] inst_count;

  assign prim_count = desc_valid[1] ? desc_rd_data[22:3]  : prim_held;
  assign inst_count = desc_valid[1] ? desc_rd_data[38:23] : inst_held;

  always_ff @(posedge clk) begin
    if (desc_valid[1]) begin
      prim_held <= desc_rd_data[22:3];
      inst_held <= desc_rd_data[38:23];
    end
  end

  // Stride: a power of two up to 64 bits, a multiple of 64 above
  function automatic logic [2:0] stride_shift(input logic [19:0] count);
    if (count > 20'd32)
      return 3'd6;
    else if (count > 20'd16)
      return 3'd5;
    else if (count > 20'd8)
      return 3'd4;
    else if (count > 20'd4)
      return 3'd3;
    else if (count > 20'd2)
      return 3'd2;
    else if (count > 20'd1)
      return 3'd1;
    else
      return 3'd0;
  endfunction

  logic        wide;
  logic [2:0]  shift;
  logic [15:0] per_word;
  logic [11:0] last_word;

  assign wide      = prim_count > 20'd64;
  assign shift     = stride_shift(prim_count);
  assign per_word  = 16'd64 >> shift;
  assign last_word = 12'((prim_count - 20'd1) >> 6);

  // Later pairs step from the held descriptor, to keep the fresh descriptor
  // off the tag adders.
  logic        held_wide;
  logic [15:0] held_per_word;
  logic [11:0] held_last_word;

  assign held_wide      = prim_held > 20'd64;
  assign held_per_word  = 16'd64 >> stride_shift(prim_held);
  assign held_last_word = 12'((prim_held - 20'd1) >> 6);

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
  logic [63:0] made0;
  logic [63:0] made1;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      logic [5:0] position;
      position = 6'(b) & 6'(7'(1 << shift) - 7'd1);
      stride_pattern[b] = {14'd0, position} < prim_count;
    end
  end

  assign tail_bits     = 6'(inst_count << shift);
  assign instance_tail = (tail_bits == 6'd0) ? '1 : thermometer({1'b0, tail_bits});
  assign stride_tail   = (prim_count[5:0] == 6'd0) ? '1 : thermometer({1'b0, prim_count[5:0]});

  // The draw's final word is word 0 of a half pair, else word 1 of its last pair.
  assign made0 = wide ? ((next_word0 == last_word) ? stride_tail : '1)
                      : (stride_pattern & ((stage_last[1] & stage_half[1]) ? instance_tail : '1));
  assign made1 = wide ? ((next_word1 == last_word) ? stride_tail : '1)
                      : (stride_pattern & (stage_last[1] ? instance_tail : '1));

  // Pair buffer

  logic [PAIRS-1:0][127:0] entry_bits;
  logic [PAIRS-1:0]        entry_first;
  logic [PAIRS-1:0]        entry_last;
  logic [PAIRS-1:0][15:0]  entry_inst0;
  logic [PAIRS-1:0][15:0]  entry_inst1;
  logic [PAIRS-1:0][11:0]  entry_word0;
  logic [PAIRS-1:0][11:0]  entry_word1;
  logic [2:0]              write_ptr;
  logic [2:0]              read_ptr;
  logic [2:0]              held;
  logic [63:0]             land0;
  logic [63:0]             land1;

  assign land0 = stage_virtual[1] ? made0 : mask_rd_data0;
  assign land1 = stage_half[1] ? 64'd0 : (stage_virtual[1] ? made1 : mask_rd_data1);

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      entry_bits[write_ptr]  <= {land1, land0};
      entry_first[write_ptr] <= stage_first[1];
      entry_last[write_ptr]  <= stage_last[1];
      entry_inst0[write_ptr] <= next_inst0;
      entry_inst1[write_ptr] <= next_inst1;
      entry_word0[write_ptr] <= next_word0;
      entry_word1[write_ptr] <= next_word1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      held      <= 3'd0;
      reserved  <= 3'd0;
    end else begin
      if (stage_valid[1])
        write_ptr <= (write_ptr == 3'(PAIRS - 1)) ? 3'd0 : write_ptr + 3'd1;
      if (pair_pop)
        read_ptr <= (read_ptr == 3'(PAIRS - 1)) ? 3'd0 : read_ptr + 3'd1;
      held     <= held + 3'(stage_valid[1]) - 3'(pair_pop);
      reserved <= reserved + 3'(read_go) - 3'(pair_pop);
    end
  end

  assign pair_valid = held != 3'd0;
  assign pair_bits  = entry_bits[read_ptr];
  assign pair_first = entry_first[read_ptr];
  assign pair_last  = entry_last[read_ptr];
  assign pair_inst0 = entry_inst0[read_ptr];
  assign pair_inst1 = entry_inst1[read_ptr];
  assign pair_word0 = entry_word0[read_ptr];
  assign pair_word1 = entry_word1[read_ptr];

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

endmodule
