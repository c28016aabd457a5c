// Reference rules shared by the testbench, kept in step with model/crs_model.py
`timescale 1ns/1ps

package crs_tb_pkg;

  localparam int RING_WORDS = 4096;
  localparam int SEG_RECORDS = 256;
  localparam int QUEUE_DEPTH = 128;
  localparam int EPOCH_LIMIT = 255;

  localparam logic [1:0] LIST = 2'd0;
  localparam logic [1:0] STRIP = 2'd1;
  localparam logic [1:0] FAN = 2'd2;
  localparam logic [1:0] RESERVED_TOPOLOGY = 2'd3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_BIST = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_CONTROL = 12'h018;
  localparam logic [11:0] REG_DRAWS = 12'h020;
  localparam logic [11:0] REG_PRIMS = 12'h024;
  localparam logic [11:0] REG_REPLAYS = 12'h028;
  localparam logic [11:0] REG_STALLS = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4352_5301;

  localparam int BIST_CYCLES = 2600;
  localparam int MAX_DRAWS = 2048;
  localparam int MAX_MASK = 65536;
  localparam int MAX_RECORDS = 16384;

  // mask layout
  function automatic int unsigned stride(int unsigned prim_count);
    int unsigned size;
    if (prim_count > 64)
      return (prim_count + 63) / 64 * 64;
    size = 1;
    while (size < prim_count)
      size = size << 1;
    return size;
  endfunction

  function automatic int unsigned word_count(int unsigned prim_count, int unsigned inst_count);
    longint unsigned verdicts;
    if (prim_count == 0 || inst_count == 0)
      return 1;
    verdicts = longint'(inst_count) * longint'(stride(prim_count));
    return int'((verdicts + 63) / 64);
  endfunction

  // draw port
  function automatic logic [127:0] encode_draw(logic [1:0] topology, int unsigned prim_count,
                                                int unsigned inst_count, logic [15:0] first_inst,
                                                logic [31:0] index_base, logic [11:0] draw_id,
                                                logic [28:0] reserved);
    logic [127:0] value;
    value = '0;
    value[2:1] = topology;
    value[22:3] = prim_count[19:0];
    value[38:23] = inst_count[15:0];
    value[54:39] = first_inst;
    value[86:55] = index_base;
    value[98:87] = draw_id;
    value[127:99] = reserved;
    return value;
  endfunction

  function automatic logic [127:0] encode_marker(logic [126:0] reserved);
    return {reserved, 1'b1};
  endfunction

  // a marker is held while accepting it would put the epoch this far ahead
  function automatic bit marker_allowed(longint unsigned epoch_count, longint unsigned oldest_stamp,
                                        bit outstanding);
    if (!outstanding)
      return 1'b1;
    return epoch_count + 1 - oldest_stamp < EPOCH_LIMIT;
  endfunction

  // index offsets
  function automatic logic [95:0] primitive_offsets(logic [1:0] topology, logic [31:0] index_base,
                                                    int unsigned p, logic [31:0] origin,
                                                    int unsigned q);
    logic [31:0] index0;
    logic [31:0] index1;
    logic [31:0] index2;
    if (topology == FAN) begin
      index0 = origin;
      index1 = origin + q + 1;
      index2 = origin + q + 2;
    end else if (topology == STRIP && q[0] == 1'b0) begin
      index0 = origin + q;
      index1 = origin + q + 1;
      index2 = origin + q + 2;
    end else if (topology == STRIP) begin
      index0 = origin + q + 1;
      index1 = origin + q;
      index2 = origin + q + 2;
    end else begin
      index0 = index_base + 3 * p;
      index1 = index_base + 3 * p + 1;
      index2 = index_base + 3 * p + 2;
    end
    return {index2, index1, index0};
  endfunction

  function automatic logic [127:0] lane_bits(logic [95:0] offsets, logic [15:0] instance_id,
                                             bit last, bit replay, logic [11:0] draw_id);
    logic [127:0] value;
    value = '0;
    value[95:0] = offsets;
    value[111:96] = instance_id;
    value[112] = 1'b1;
    value[113] = last;
    value[114] = replay;
    value[126:115] = draw_id;
    return value;
  endfunction

  // random numbers: one xorshift state per agent keeps runs repeatable in any simulator
  function automatic logic [63:0] next_state(logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // stop the run at the first fault
  bit bench_failed = 1'b0;

  function automatic void bench_fail(string message);
    if (!bench_failed)
      $display("BENCH FAIL: %s", message);
    bench_failed = 1'b1;
    $finish;
  endfunction

  class crs_random;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {32'h9E37_79B9 ^ stream, seed} * 64'hBF58_476D_1CE4_E5B9 + 64'h94D0_49BB_1331_11EB;
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned roll(int unsigned range);
      state = next_state(state);
      if (range == 0)
        return 0;
      return int'((state >> 11) % range);
    endfunction

    function logic [63:0] word();
      state = next_state(state);
      return state;
    endfunction
  endclass

  // the draws of one session, from a core reset to the next, and their expected stream
  class crs_traffic;
    crs_random random;


    int unsigned draw_total;
    logic [1:0] d_topology [MAX_DRAWS];
    int unsigned d_prims [MAX_DRAWS];
    int unsigned d_insts [MAX_DRAWS];
    logic [15:0] d_first_inst [MAX_DRAWS];
    logic [31:0] d_index_base [MAX_DRAWS];
    logic [11:0] d_draw_id [MAX_DRAWS];
    logic [28:0] d_reserved [MAX_DRAWS];
    int unsigned d_stride [MAX_DRAWS];
    int unsigned d_words [MAX_DRAWS];
    int unsigned d_mask_start [MAX_DRAWS];
    int unsigned d_seg_start [MAX_DRAWS];
    int unsigned d_seg_count [MAX_DRAWS];
    int unsigned d_extra_records [MAX_DRAWS];
    longint unsigned d_ring_start [MAX_DRAWS];
    longint unsigned d_stamp [MAX_DRAWS];
    bit d_oversized [MAX_DRAWS];
    bit d_stale [MAX_DRAWS];
    bit d_forced [MAX_DRAWS];
    bit d_replay [MAX_DRAWS];
    bit d_expanded [MAX_DRAWS];
    int unsigned d_survivors [MAX_DRAWS];
    longint d_first_v [MAX_DRAWS];
    longint d_last_v [MAX_DRAWS];
    int unsigned d_phase [MAX_DRAWS];

    // progress of each draw
    bit d_accepted [MAX_DRAWS];
    longint unsigned d_accept_cycle [MAX_DRAWS];
    int unsigned d_words_sent [MAX_DRAWS];
    longint unsigned d_last_word_cycle [MAX_DRAWS];
    int unsigned d_records_sent [MAX_DRAWS];
    longint unsigned d_last_record_cycle [MAX_DRAWS];
    longint unsigned d_first_beat_cycle [MAX_DRAWS];

    logic [63:0] mask_store [MAX_MASK];
    logic [7:0] word_epoch [MAX_MASK];
    int unsigned mask_used;
    logic [31:0] seg_prim_store [MAX_RECORDS];
    logic [31:0] seg_index_store [MAX_RECORDS];
    int unsigned records_used;

    int items [$];
    longint unsigned markers_total;
    longint unsigned ring_total;

    // generation knobs
    int unsigned seg_length;
    int unsigned stale_pct;
    int unsigned reserved_pct;

    // FULL_REPLAY as the draws added from now on will find it
    bit full_replay;

    function bit draw_empty(int unsigned d);
      return d_prims[d] == 0 || d_insts[d] == 0;
    endfunction

    function bit draw_complete(int unsigned d);
      return d_accepted[d] && d_words_sent[d] == d_words[d] && d_records_sent[d] == d_seg_count[d];
    endfunction

    function logic [63:0] valid_bits(int unsigned d, int unsigned w);
      logic [63:0] bits;
      longint unsigned v;
      bits = '0;
      for (int b = 0; b < 64; b++) begin
        v = longint'(w) * 64 + b;
        if (v / d_stride[d] < d_insts[d] && v % d_stride[d] < d_prims[d])
          bits[b] = 1'b1;
      end
      return bits;
    endfunction

    function longint next_verdict(int unsigned d, longint from);
      longint v;
      longint limit;
      longint s;
      logic [63:0] word;
      s = d_stride[d];
      limit = longint'(d_insts[d]) * s;
      v = from;
      while (v < limit) begin
        if (v % s >= d_prims[d]) begin
          v = (v / s + 1) * s;
          continue;
        end
        if (d_replay[d])
          return v;
        word = mask_store[d_mask_start[d] + int'(v / 64)] >> (v % 64);
        if (word == 0) begin
          v = (v / 64 + 1) * 64;
          continue;
        end
        if (word[0])
          return v;
        v++;
      end
      return -1;
    endfunction

    // survivors, replay and the ends of the stream of one draw
    function void finish_draw(int unsigned d);
      longint v;
      int unsigned count;
      for (int unsigned w = 0; w < d_words[d]; w++)
        if ((mask_store[d_mask_start[d] + w] & ~valid_bits(d, w)) != 0)
          bench_fail($sformatf("bench made a verdict past prim_count in draw %0d", d));
      d_replay[d] = (d_stale[d] || d_forced[d]) && !draw_empty(d);
      count = 0;
      d_first_v[d] = -1;
      d_last_v[d] = -1;
      if (!draw_empty(d)) begin
        v = next_verdict(d, 0);
        d_first_v[d] = v;
        while (v >= 0) begin
          count++;
          d_last_v[d] = v;
          v = next_verdict(d, v + 1);
        end
      end
      d_survivors[d] = count;
      d_expanded[d] = count > 0;
    endfunction

    function void add_markers(int unsigned count);
      for (int unsigned n = 0; n < count; n++)
        items.push_back(-1);
      markers_total += count;
    endfunction

    function logic [7:0] stale_epoch(int unsigned d);
      return 8'(d_stamp[d] - 1 - random.roll(3));
    endfunction

    // a new draw at the end of the API order; density in parts per thousand
    function int unsigned add_draw(logic [1:0] topology, int unsigned prims, int unsigned insts,
                                             int unsigned density, bit stale);
      int unsigned d;
      int unsigned words;
      int unsigned start;
      int unsigned length;
      logic [63:0] bits;
      logic [63:0] word;
      d = draw_total;
      if (d >= MAX_DRAWS)
        bench_fail("bench draw store full");
      d_topology[d] = topology;
      d_prims[d] = prims;
      d_insts[d] = insts;
      d_first_inst[d] = 16'(random.roll(65536));
      d_index_base[d] = (random.roll(8) == 0) ? 32'hFFFF_FF00 + 32'(random.roll(256))
                                                 : 32'(random.roll(32'h4000_0000)) << 2;
      d_draw_id[d] = 12'(random.roll(4096));
      d_reserved[d] = 29'(random.roll(32'h2000_0000));
      d_stride[d] = stride(prims);
      words = word_count(prims, insts);
      d_oversized[d] = words > RING_WORDS;
      if (d_oversized[d])
        words = RING_WORDS;
      d_words[d] = words;
      d_stamp[d] = markers_total;
      d_stale[d] = stale;
      d_forced[d] = full_replay;
      d_ring_start[d] = ring_total;
      ring_total += words;
      d_phase[d] = 0;

      // mask
      d_mask_start[d] = mask_used;
      if (!d_oversized[d]) begin
        if (mask_used + words > MAX_MASK)
          bench_fail("bench mask store full");
        for (int unsigned w = 0; w < words; w++) begin
          bits = draw_empty(d) ? 64'h0 : valid_bits(d, w);
          word = '0;
          if (density >= 1000)
            word = bits;
          else if (density > 0)
            for (int b = 0; b < 64; b++)
              if (bits[b] && random.roll(1000) < density)
                word[b] = 1'b1;
          mask_store[mask_used + w] = word;
          word_epoch[mask_used + w] = 8'(d_stamp[d]);
        end
        mask_used += words;
        if (stale)
          word_epoch[d_mask_start[d] + random.roll(words)] = stale_epoch(d);
      end

      // segments
      d_seg_start[d] = records_used;
      d_seg_count[d] = 0;
      d_extra_records[d] = 0;
      if ((topology == STRIP || topology == FAN) && !draw_empty(d)) begin
        start = 0;
        while (start < prims) begin
          length = seg_length != 0 ? seg_length : 1 + random.roll(24);
          if (length < (prims + 255) / 256)
            length = (prims + 255) / 256;
          if (d_seg_count[d] == SEG_RECORDS - 1)
            length = prims - start;
          seg_prim_store[records_used] = start;
          seg_index_store[records_used] = (random.roll(8) == 0) ? 32'hFFFF_FFF0 + 32'(random.roll(16))
                                                                    : 32'(random.roll(32'h1000_0000));
          records_used++;
          d_seg_count[d]++;
          start += length;
        end
        if (records_used > MAX_RECORDS)
          bench_fail("bench record store full");
      end

      d_accepted[d] = 1'b0;
      d_accept_cycle[d] = 0;
      d_last_word_cycle[d] = 0;
      d_last_record_cycle[d] = 0;
      d_words_sent[d] = 0;
      d_records_sent[d] = 0;
      d_first_beat_cycle[d] = 0;
      items.push_back(int'(d));
      draw_total = d + 1;
      if (d_oversized[d]) begin
        d_replay[d] = 1'b0;
        d_expanded[d] = 1'b0;
        d_survivors[d] = 0;
      end else begin
        finish_draw(d);
      end
      return d;
    endfunction

    // replace one mask word after add_draw; bits past prim_count are dropped
    function void set_word(int unsigned d, int unsigned w, logic [63:0] value);
      mask_store[d_mask_start[d] + w] = value & valid_bits(d, w);
    endfunction

    // a random draw of ordinary size
    function int unsigned pick_prims();
      int unsigned choice;
      choice = random.roll(20);
      case (choice)
        0: return 1;
        1: return 2;
        2: return 3;
        3: return 5;
        4: return 12;
        5: return 16;
        6: return 33;
        7: return 63;
        8: return 64;
        9: return 65;
        10: return 100;
        11: return 128;
        12: return 200;
        default: return 1 + random.roll(150);
      endcase
    endfunction

    function int unsigned pick_density();
      int unsigned choice;
      choice = random.roll(8);
      case (choice)
        0: return 0;
        1: return 1000;
        2: return 50;
        3: return 100;
        4: return 250;
        5: return 500;
        default: return 1 + random.roll(999);
      endcase
    endfunction

    function int unsigned add_random_draw();
      logic [1:0] topology;
      int unsigned prims;
      int unsigned insts;
      int unsigned density;
      bit stale;
      topology = 2'(random.roll(3));
      if (random.roll(100) < reserved_pct)
        topology = RESERVED_TOPOLOGY;
      prims = pick_prims();
      insts = 1 + random.roll(prims > 64 ? 3 : 12);
      if (random.roll(20) == 0) begin
        if (random.roll(2) == 0)
          prims = 0;
        else
          insts = 0;
      end
      density = pick_density();
      stale = random.roll(100) < stale_pct;
      return add_draw(topology, prims, insts, density, stale);
    endfunction


    function int unsigned find_segment(int unsigned d, int unsigned p);
      int unsigned low;
      int unsigned high;
      int unsigned middle;
      low = 0;
      high = d_seg_count[d] - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (seg_prim_store[d_seg_start[d] + middle] <= p)
          low = middle;
        else
          high = middle - 1;
      end
      return d_seg_start[d] + low;
    endfunction


    function logic [127:0] expected_lane(int unsigned d, longint v);
      int unsigned instance_number;
      int unsigned p;
      int unsigned g;
      logic [31:0] origin;
      int unsigned q;
      instance_number = int'(v / d_stride[d]);
      p = int'(v % d_stride[d]);
      origin = 0;
      q = 0;
      if (d_topology[d] == STRIP || d_topology[d] == FAN) begin
        g = find_segment(d, p);
        origin = seg_index_store[g];
        q = p - seg_prim_store[g];
      end
      return lane_bits(primitive_offsets(d_topology[d], d_index_base[d], p, origin, q),
                       d_first_inst[d] + 16'(instance_number), v == d_last_v[d], d_replay[d], d_draw_id[d]);
    endfunction


    function int unsigned reserved_draws();
      int unsigned count;
      count = 0;
      for (int unsigned d = 0; d < draw_total; d++)
        count += d_topology[d] == RESERVED_TOPOLOGY;
      return count;
    endfunction

    function int unsigned replays_owed();
      int unsigned count;
      count = 0;
      for (int unsigned d = 0; d < draw_total; d++)
        if (d_replay[d] && !d_oversized[d])
          count++;
      return count;
    endfunction


    // up to count survivors at random places in a one-word draw
    function void scatter_survivors(int unsigned d, int unsigned count);
      logic [63:0] allowed;
      logic [63:0] word;
      int unsigned placed;
      int b;
      allowed = valid_bits(d, 0);
      word = '0;
      placed = 0;
      while (placed < count && word != allowed) begin
        b = random.roll(64);
        if (allowed[b] && !word[b]) begin
          word[b] = 1'b1;
          placed++;
        end
      end
      set_word(d, 0, word);
      finish_draw(d);
    endfunction

    // exactly count survivors inside word pair (2 * pair, 2 * pair + 1)
    function void set_pair(int unsigned d, int unsigned pair, int unsigned count);
      logic [127:0] bits;
      int unsigned placed;
      int b;
      bits = '0;
      placed = 0;
      while (placed < count) begin
        b = random.roll(128);
        if (!bits[b]) begin
          bits[b] = 1'b1;
          placed++;
        end
      end
      set_word(d, 2 * pair, bits[63:0]);
      set_word(d, 2 * pair + 1, bits[127:64]);
    endfunction

    function logic [63:0] random_word(int unsigned density);
      logic [63:0] word;
      word = '0;
      for (int b = 0; b < 64; b++)
        if (random.roll(1000) < density)
          word[b] = 1'b1;
      return word;
    endfunction

    function new(int unsigned seed);
      random = new(seed, 1);
      seg_length = 0;
      stale_pct = 0;
      reserved_pct = 0;
      clear();
    endfunction

    function void clear();
      full_replay = 1'b0;
      draw_total = 0;
      mask_used = 0;
      records_used = 0;
      items.delete();
      markers_total = 0;
      ring_total = 0;
    endfunction
  endclass

endpackage
