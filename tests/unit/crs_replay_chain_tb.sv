// Expansion chain bench: replay, compress, segment walk, lanes and output
module crs_replay_chain_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Issue port

  logic        issue_valid;
  logic        issue_ready;
  logic [6:0]  issue_queue_index;
  logic [11:0] issue_word_base;
  logic [12:0] issue_word_count;
  logic [12:0] issue_nonzero_words;
  logic        issue_replay;
  logic [7:0]  issue_seg_base;
  logic [8:0]  issue_seg_count;

  logic         desc_rd_valid;
  logic [6:0]   desc_rd_index;
  logic [127:0] desc_rd_data;
  logic         mask_rd_valid;
  logic [11:0]  mask_rd_addr;
  logic [63:0]  mask_rd_data0;
  logic [63:0]  mask_rd_data1;
  logic         mask_rd_nonzero0;
  logic         mask_rd_nonzero1;
  logic         seg_rd_valid;
  logic [7:0]   seg_rd_index;
  logic [31:0]  seg_rd_prim;
  logic [31:0]  seg_rd_offset;

  logic [1:0]   landed_words;
  logic         draw_done;
  logic         af_valid;
  logic         af_ready;
  logic [511:0] af_data;
  logic [2:0]   prims_sent;
  logic         stall;
  logic         expansion_idle;

  // Memories with the collar timing: data two cycles after the request

  logic [127:0] desc_mem [128];
  logic [63:0]  mask_mem [4096];
  logic [31:0]  seg_prim_mem [256];
  logic [31:0]  seg_offset_mem [256];
  logic         desc_req_valid;
  logic [6:0]   desc_req;
  logic         mask_req_valid;
  logic [11:0]  mask_req;
  logic         seg_req_valid;
  logic [7:0]   seg_req;

  always_ff @(posedge clk) begin
    desc_req_valid <= desc_rd_valid;
    desc_req       <= desc_rd_index;
    mask_req_valid <= mask_rd_valid;
    mask_req       <= mask_rd_addr;
    seg_req_valid  <= seg_rd_valid;
    seg_req        <= seg_rd_index;
    desc_rd_data   <= desc_req_valid ? desc_mem[desc_req] : {4{32'hDEAD_BEEF}};
    mask_rd_data0  <= mask_req_valid ? mask_mem[mask_req] : {2{32'hBAD0_BAD0}};
    mask_rd_data1  <= mask_req_valid ? mask_mem[12'(mask_req + 12'd1)] : {2{32'hBAD1_BAD1}};
    mask_rd_nonzero0 <= mask_req_valid ? |mask_mem[mask_req] : 1'b1;
    mask_rd_nonzero1 <= mask_req_valid ? |mask_mem[12'(mask_req + 12'd1)] : 1'b1;
    seg_rd_prim    <= seg_req_valid ? seg_prim_mem[seg_req] : 32'hBAD2_BAD2;
    seg_rd_offset  <= seg_req_valid ? seg_offset_mem[seg_req] : 32'hBAD3_BAD3;
  end

  crs_replay_chain_dut dut (.*);

  // Draws

  typedef struct {
    int unsigned topology;
    int unsigned prims;
    int unsigned instances;
    int unsigned first_inst;
    int unsigned index_base;
    int unsigned draw_id;
    bit          replay;
    int unsigned stride;
    int unsigned words;
    int unsigned word_base;
    int unsigned seg_base;
    int unsigned seg_count;
    int unsigned queue_index;
    int unsigned nonzero_words;
    bit          timed;
  } draw_t;

  typedef struct {
    logic [127:0] lane;
  } prim_t;

  draw_t       draws[$];
  logic [127:0] expected[$];
  int unsigned word_ring = 0;
  int unsigned seg_ring = 0;
  int unsigned draw_number = 0;
  int unsigned errors = 0;
  int unsigned words_expected = 0;
  int unsigned words_landed = 0;
  int unsigned done_expected = 0;
  int unsigned done_seen = 0;
  int unsigned prims_seen = 0;
  int unsigned prims_counted = 0;
  longint unsigned cycle = 0;
  longint unsigned first_beat = 0;
  longint unsigned last_beat = 0;
  int unsigned ready_percent = 100;
  bit          culled_middle = 1'b0;

  function automatic int unsigned stride_of(int unsigned prims);
    int unsigned stride;
    if (prims > 64)
      return ((prims + 63) / 64) * 64;
    stride = 1;
    while (stride < prims)
      stride = stride * 2;
    return stride;
  endfunction

  // Make a draw, fill its memories, and queue its expected primitives.
  // density is in percent; segment_length 0 picks random segment lengths.
  task automatic make_draw(int unsigned topology, int unsigned prims, int unsigned instances,
                           int unsigned density, bit replay, int unsigned segment_length);
    draw_t d;
    int unsigned starts[$];
    int unsigned offsets[$];
    logic [63:0] word;
    d.topology    = topology;
    d.prims       = prims;
    d.instances   = instances;
    d.first_inst  = $urandom_range(0, 65535);
    d.index_base  = $urandom();
    d.draw_id     = $urandom_range(0, 4095);
    d.replay      = replay;
    d.stride      = stride_of(prims);
    d.words       = (instances * d.stride + 63) / 64;
    if (d.words == 0)
      d.words = 1;
    d.word_base   = word_ring;
    d.queue_index = draw_number % 128;
    word_ring     = (word_ring + d.words) % 4096;
    d.seg_base    = seg_ring;
    d.seg_count   = 0;

    if (topology != 0) begin
      int unsigned p;
      p = 0;
      // at most 50 records, so that the draws in flight never share a ring entry
      while (p < prims && starts.size() < 50) begin
        int unsigned length;
        starts.push_back(p);
        offsets.push_back($urandom());
        length = (segment_length != 0) ? segment_length : $urandom_range(1, 12);
        p = p + length;
      end
      d.seg_count = starts.size();
      for (int j = 0; j < starts.size(); j++) begin
        seg_prim_mem[(d.seg_base + j) % 256]   = starts[j];
        seg_offset_mem[(d.seg_base + j) % 256] = offsets[j];
      end
      seg_ring = (seg_ring + d.seg_count) % 256;
    end

    desc_mem[d.queue_index] = {29'd0, 12'(d.draw_id), 32'(d.index_base), 16'(d.first_inst),
                               16'(instances), 20'(prims), 2'(topology), 1'b0};

    for (int w = 0; w < d.words; w++) begin
      word = '0;
      for (int b = 0; b < 64; b++) begin
        int unsigned v;
        v = w * 64 + b;
        if ((v % d.stride) < prims && (v / d.stride) < instances && (!culled_middle || w == 0 || w == d.words - 1))
          word[b] = ($urandom_range(0, 99) < density);
      end
      mask_mem[(d.word_base + w) % 4096] = word;
    end

    // expected stream
    begin
      int unsigned count;
      logic [127:0] lanes[$];
      count = 0;
      for (int i = 0; i < instances; i++) begin
        for (int p = 0; p < prims; p++) begin
          int unsigned v;
          logic [31:0] i0, i1, i2;
          v = i * d.stride + p;
          if (replay || mask_mem[(d.word_base + v / 64) % 4096][v % 64]) begin
            if (topology == 0) begin
              i0 = d.index_base + 3 * p;
              i1 = i0 + 1;
              i2 = i0 + 2;
            end else begin
              int j;
              int unsigned q;
              j = 0;
              while (j + 1 < starts.size() && starts[j + 1] <= p)
                j++;
              q = p - starts[j];
              if (topology == 2) begin
                i0 = offsets[j];
                i1 = offsets[j] + q + 1;
                i2 = offsets[j] + q + 2;
              end else if (q % 2 == 0) begin
                i0 = offsets[j] + q;
                i1 = offsets[j] + q + 1;
                i2 = offsets[j] + q + 2;
              end else begin
                i0 = offsets[j] + q + 1;
                i1 = offsets[j] + q;
                i2 = offsets[j] + q + 2;
              end
            end
            lanes.push_back({1'b0, 12'(d.draw_id), replay, 1'b0, 1'b1,
                             16'(d.first_inst + i), i2, i1, i0});
          end
        end
      end
      if (lanes.size() != 0)
        lanes[lanes.size() - 1][113] = 1'b1;
      d.timed = 1'b1;
      if (topology != 0) begin
        // the first beat waits for the records of all its lanes
        int unsigned last_record;
        int unsigned lanes_found;
        last_record = 0;
        lanes_found = 0;
        for (int i = 0; i < instances && lanes_found < 4; i++) begin
          for (int p = 0; p < prims && lanes_found < 4; p++) begin
            int unsigned v;
            v = i * d.stride + p;
            if (replay || mask_mem[(d.word_base + v / 64) % 4096][v % 64]) begin
              int unsigned record;
              record = 0;
              while (record + 1 < starts.size() && starts[record + 1] <= p)
                record++;
              if (record > last_record)
                last_record = record;
              lanes_found++;
            end
          end
        end
        d.timed = last_record < 3 || (last_record == 3 && starts.size() == 4);
      end
      foreach (lanes[n])
        expected.push_back(lanes[n]);
    end

    if (!replay)
      words_expected += d.words;
    done_expected++;
    draw_number++;
    draws.push_back(d);
  endtask

  // Scoreboard side: issue in order

  task automatic issue_all();
    while (draws.size() != 0) begin
      draw_t d;
      d = draws.pop_front();
      d.nonzero_words = 0;
      for (int w = 0; w < d.words; w++)
        d.nonzero_words += (mask_mem[(d.word_base + w) % 4096] != 64'd0);
      timed_queue.push_back(d.timed);
      issue_valid       <= 1'b1;
      issue_queue_index <= 7'(d.queue_index);
      issue_word_base   <= 12'(d.word_base);
      issue_word_count  <= 13'(d.words);
      issue_nonzero_words <= 13'(d.nonzero_words);
      issue_replay      <= d.replay;
      issue_seg_base    <= 8'(d.seg_base);
      issue_seg_count   <= 9'(d.seg_count);
      @(posedge clk);
      while (!issue_ready)
        @(posedge clk);
      issue_valid <= 1'b0;
    end
  endtask

  // Output check

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      words_landed <= words_landed + landed_words;
      if (draw_done)
        done_seen <= done_seen + 1;
      prims_counted <= prims_counted + prims_sent;
    end
  end

  always @(posedge clk) begin
    if (!rst && af_valid && af_ready) begin
      logic seen_gap;
      seen_gap = 1'b0;
      if (first_beat == 0)
        first_beat = cycle;
      last_beat = cycle;
      for (int lane = 0; lane < 4; lane++) begin
        logic [127:0] got;
        got = af_data[128 * lane +: 128];
        if (!got[112]) begin
          seen_gap = 1'b1;
          if (got != '0) begin
            $display("ERROR cycle %0d lane %0d invalid but not zero: %h", cycle, lane, got);
            errors++;
          end
        end else begin
          if (seen_gap) begin
            $display("ERROR cycle %0d lane %0d valid after a gap", cycle, lane);
            errors++;
          end
          if (expected.size() == 0) begin
            $display("ERROR cycle %0d unexpected primitive %h", cycle, got);
            errors++;
          end else begin
            logic [127:0] want;
            want = expected.pop_front();
            if (got != want) begin
              if (errors < 20)
                $display("ERROR cycle %0d lane %0d got %h want %h", cycle, lane, got, want);
              errors++;
            end
            if (got[113] && lane < 3 && af_data[128 * (lane + 1) + 112]) begin
              $display("ERROR cycle %0d last flag before the end of a beat", cycle);
              errors++;
            end
          end
          prims_seen++;
        end
      end
      if (!af_data[112]) begin
        $display("ERROR cycle %0d beat without lane 0", cycle);
        errors++;
      end
    end
  end

  // Latency: a draw issued into an empty expansion, with af_ready high, has
  // its first beat loaded into the output register at most eight edges after
  // its issue register was loaded (nine edges counted from edge 1). The issue
  // register here is the bench's own issue_valid, so a draw counts only when
  // it was taken at the first edge it was offered.
  bit              timed_queue[$];
  bit              issue_offered = 1'b0;
  bit              latency_armed = 1'b0;
  longint unsigned latency_start = 0;
  int unsigned     issues_taken = 0;
  int unsigned     latency_checked = 0;
  int unsigned     latency_worst = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (issue_valid && issue_ready) begin
        bit timed;
        timed = timed_queue.pop_front();
        if (!issue_offered && timed && issues_taken == done_seen && !af_valid && !draw_done) begin
          latency_armed = 1'b1;
          latency_start = cycle;
        end
        issues_taken++;
        issue_offered = 1'b0;
      end else begin
        issue_offered = issue_valid;
      end
      if (!af_ready)
        latency_armed = 1'b0;
      if (latency_armed && af_valid) begin
        int unsigned edges;
        edges = int'(cycle - latency_start);
        latency_checked++;
        if (edges > latency_worst)
          latency_worst = edges;
        if (edges > 8) begin
          $display("ERROR cycle %0d first beat loaded %0d edges after the issue register", cycle, edges);
          errors++;
        end
        latency_armed = 1'b0;
      end
    end
  end

  // edge 1 is the edge that registers the issue
  longint unsigned issue_seen = 0;

  always @(posedge clk) begin
    if (issue_valid && issue_seen == 0)
      issue_seen = cycle;
  end

  always @(posedge clk) begin
    af_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  task automatic drain(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while ((expected.size() != 0 || done_seen != done_expected || !expansion_idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_end(string name);
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d primitives missing", name, expected.size());
      errors++;
    end
    if (words_landed != words_expected) begin
      $display("ERROR %s: landed %0d words, expected %0d", name, words_landed, words_expected);
      errors++;
    end
    if (done_seen != done_expected) begin
      $display("ERROR %s: %0d draws done, expected %0d", name, done_seen, done_expected);
      errors++;
    end
    if (prims_counted != prims_seen) begin
      $display("ERROR %s: prims_sent counted %0d, seen %0d", name, prims_counted, prims_seen);
      errors++;
    end
  endtask

  // Tests

  string test;
  int unsigned seed;

  initial begin
    issue_valid = 1'b0;
    af_ready    = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    if (test == "random") begin
      ready_percent = 70;
      for (int n = 0; n < 120; n++) begin
        int unsigned topology;
        int unsigned prims;
        int unsigned instances;
        topology  = $urandom_range(0, 2);
        prims     = ($urandom_range(0, 3) == 0) ? $urandom_range(65, 400) : $urandom_range(1, 64);
        instances = $urandom_range(1, 6);
        make_draw(topology, prims, instances, $urandom_range(0, 60), $urandom_range(0, 7) == 0,
                  ($urandom_range(0, 3) == 0) ? 1 : 0);
        issue_all();
      end
      drain(200000);
      check_end("random");
    end else if (test == "strips") begin
      ready_percent = 80;
      for (int n = 0; n < 30; n++) begin
        int unsigned length;
        length = (n % 3 == 0) ? 1 : (n % 3 == 1) ? 2 : 16;
        make_draw(1 + n % 2, $urandom_range(20, 150), $urandom_range(1, 4), $urandom_range(10, 100), 1'b0, length);
        issue_all();
      end
      drain(200000);
      check_end("strips");
    end else if (test == "strides") begin
      int unsigned prims[5] = '{1, 12, 33, 64, 200};
      int unsigned instances[5] = '{1000, 300, 10, 40, 3};
      ready_percent = 90;
      for (int n = 0; n < 10; n++) begin
        make_draw(n % 3, prims[n % 5], instances[n % 5], (n < 5) ? 30 : 3, n == 7, 16);
        issue_all();
      end
      drain(200000);
      check_end("strides");
    end else if (test == "throughput") begin
      int unsigned densities[3] = '{10, 25, 50};
      int unsigned density;
      ready_percent = 100;
      if ($value$plusargs("density=%d", density))
        densities = '{density, density, density};
      for (int n = 0; n < 3; n++) begin
        make_draw(0, 1024, 2, densities[n], 1'b0, 0);
        make_draw(0, 512, 3, densities[n], 1'b0, 0);
      end
      first_beat = 0;
      issue_all();
      drain(200000);
      check_end("throughput");
      $display("FIGURE prims_per_cycle %0.3f", real'(prims_seen) / real'(last_beat - first_beat + 1));
    end else if (test == "culled") begin
      longint unsigned start;
      ready_percent = 100;
      // one survivor, 300 zero words, one survivor, in one instance
      make_draw(0, 64 * 302, 1, 0, 1'b0, 0);
      mask_mem[(draws[0].word_base) % 4096] = 64'h1;
      mask_mem[(draws[0].word_base + 301) % 4096] = 64'h8000_0000_0000_0000;
      expected.delete();
      expected.push_back({1'b0, 12'(draws[0].draw_id), 1'b0, 1'b0, 1'b1, 16'(draws[0].first_inst),
                          32'(draws[0].index_base + 2), 32'(draws[0].index_base + 1),
                          32'(draws[0].index_base)});
      expected.push_back({1'b0, 12'(draws[0].draw_id), 1'b0, 1'b1, 1'b1, 16'(draws[0].first_inst),
                          32'(draws[0].index_base + 3 * (64 * 302 - 1) + 2),
                          32'(draws[0].index_base + 3 * (64 * 302 - 1) + 1),
                          32'(draws[0].index_base + 3 * (64 * 302 - 1))});
      // The stretch is timed from the issue to the last beat, less the idle latency.
      start = cycle;
      issue_all();
      drain(200000);
      check_end("culled");
      $display("culled: issue to last beat %0d cycles", last_beat - start);
      $display("FIGURE culled_prims_per_cycle %0.1f", real'(64 * 300) / real'(last_beat - start - 9));
    end else if (test == "latency") begin
      int unsigned worst;
      worst = 0;
      ready_percent = 100;
      for (int n = 0; n < 12; n++) begin
        // lists, strips and fans, replaying draws, and first survivors ahead of a long culled stretch
        culled_middle = n >= 6;
        if (n < 6)
          make_draw(n % 3, 40, 1, 100, n == 5, 4);
        else
          make_draw(n % 3, 64 * 40, 1, 10, n == 11, 700);
        first_beat = 0;
        issue_seen = 0;
        issue_all();
        drain(1000);
        if (first_beat - issue_seen + 1 > worst)
          worst = first_beat - issue_seen + 1;
      end
      check_end("latency");
      culled_middle = 1'b0;
      $display("FIGURE latency_edges %0d", worst);
      $display("FIGURE latency_edges_after_issue %0d", latency_worst);
      if (latency_checked < 12) begin
        $display("ERROR latency checked on %0d draws only", latency_checked);
        errors++;
      end
      if (worst > 9) begin
        $display("ERROR latency %0d edges", worst);
        errors++;
      end
    end

    $display("%s: %0d primitives, %0d errors, latency checked on %0d draws, worst %0d edges",
             test, prims_seen, errors, latency_checked, latency_worst);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  int unsigned limit_cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", limit_cycles))
      limit_cycles = 400000;
    repeat (limit_cycles) @(posedge clk);
    $display("ERROR time-out: %0d primitives left, %0d of %0d draws done, %0d draws to issue, issue_valid %0d ready %0d",
             expected.size(), done_seen, done_expected, draws.size(), issue_valid, issue_ready);
    $display("debug a_valid %0d lookup_valid %b found %b prim %p fetched %0d oldest %0d count %0d reserved %0d beat_valid %0d", dut.u_expand.a_valid, dut.lookup_valid, dut.lookup_found, dut.lookup_prim, dut.u_seg_walk.fetched, dut.u_seg_walk.oldest, dut.u_seg_walk.active_count, dut.u_replay.reserved, dut.beat_valid);
    for (int k = 0; k < 8; k++) $display("record %0d first %0d", k, dut.u_seg_walk.record_first[k]);
    $display("debug queued %0d info_reserved %0d read_active %0d in_flight %0d", dut.u_seg_walk.queued, dut.u_replay.info_reserved, dut.u_replay.read_active, dut.u_replay.in_flight);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
