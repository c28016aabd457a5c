// Runs of kembs_crs_tb, included inside the module

  // shared pieces

  task automatic wait_prims(longint unsigned count, int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (prims_seen < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("output stopped at %0d primitives", prims_seen));
    end
  endtask

  // Output rate of the draws from first on, from their first beat to their last. With hold set the
  // output stays closed until every descriptor, word and record of them is in. A rate below bound
  // adds the figure's name to shortfall, so that every case is measured before the run fails.
  task automatic measure_rate(input int unsigned first, input bit hold, input string name, inout string shortfall);
    measure_rate_bound(first, hold, name, 3.9, shortfall);
  endtask

  task automatic measure_rate_bound(input int unsigned first, input bit hold, input string name, input real bound,
                                    inout string shortfall);
    int unsigned waited;
    real rate;
    for (int unsigned d = first; d < traffic.draw_total; d++)
      traffic.d_phase[d] = 4;
    phase_first[4] = 0;
    phase_last[4] = 0;
    phase_prims[4] = 0;
    if (hold) begin
      af_ready_pct = 0;
      waited = 0;
      while (fe_next < traffic.items.size() || pp_started < traffic.draw_total || pool.size() > 0
             || rec_draw < traffic.draw_total || draw_valid || pp_surv_valid || pp_seg_valid) begin
        @(posedge clk);
        waited++;
        if (waited > 5000)
          fail($sformatf("inputs of %s never all arrived", name));
      end
      wait_cycles(30);
      af_ready_pct = 100;
    end
    wait_quiet(20000);
    rate = phase_rate(4);
    $display("FIGURE %s %0.3f", name, rate);
    if (rate < bound)
      shortfall = {shortfall, " ", name};
  endtask

  // lists, strips and fans with random survivors, back-pressure on every port

  task automatic run_mixed();
    watchdog_cycles = 60000;
    traffic.stale_pct = 10;
    traffic.reserved_pct = 5;
    set_traffic(30, 20, 30, 60, 64);
    for (int n = 0; n < 90; n++) begin
      if (traffic.random.roll(100) < 15)
        traffic.add_markers(1 + traffic.random.roll(3));
      void'(traffic.add_random_draw());
    end
    expected_error[3] = traffic.reserved_draws() > 0;
    $display("draws of the reserved topology: %0d", traffic.reserved_draws());
    go();
    wait_quiet(50000);
    check_registers();
  endtask

  // every stride class, with many instances

  task automatic run_strides();
    int unsigned prims [10] = '{1, 12, 33, 64, 200, 2, 3, 63, 65, 128};
    int unsigned insts [10] = '{1000, 300, 60, 40, 20, 500, 200, 30, 20, 16};
    watchdog_cycles = 40000;
    set_traffic(10, 10, 10, 80, 32);
    for (int n = 0; n < 10; n++)
      void'(traffic.add_draw(LIST, prims[n], insts[n], 100 + traffic.random.roll(300), 1'b0));
    traffic.seg_length = 0;
    void'(traffic.add_draw(STRIP, 12, 300, 300, 1'b0));
    void'(traffic.add_draw(FAN, 33, 40, 300, 1'b0));
    void'(traffic.add_draw(LIST, 12, 60, 0, 1'b1));
    void'(traffic.add_draw(FAN, 1, 1000, 500, 1'b0));
    void'(traffic.add_draw(STRIP, 200, 6, 200, 1'b1));
    void'(traffic.add_draw(LIST, 64, 200, 0, 1'b0));
    void'(traffic.add_draw(LIST, 1, 64, 1000, 1'b0));
    go();
    wait_quiet(35000);
    check_registers();
  endtask

  // replays, then a marker burst behind an outstanding draw

  task automatic run_epochs();
    int unsigned held;
    int unsigned kind;
    longint unsigned prior;
    longint unsigned accepted;
    longint unsigned allowed;
    longint unsigned start;
    logic [31:0] value;
    int unsigned waited;
    watchdog_cycles = 40000;
    set_traffic(10, 10, 10, 90, 16);
    traffic.stale_pct = 30;
    for (int n = 0; n < 30; n++) begin
      if (traffic.random.roll(100) < 40)
        traffic.add_markers(1 + traffic.random.roll(4));
      void'(traffic.add_random_draw());
    end
    go();
    wait_quiet(20000);
    check_registers();

    // the oldest draw keeps its words back, so the burst stops 254 markers ahead of its stamp
    fe_gap_pct = 0;
    while (traffic.draw_total % window != 1)
      void'(traffic.add_draw(LIST, 8, 1, 0, 1'b0));
    wait_quiet(5000);
    fe_limit = traffic.items.size() + 1;
    held = traffic.add_draw(LIST, 40, 3, 300, 1'b0);
    pp_held_draw = int'(held);

    // One stale word of it comes after its descriptor, on tag 1. The hold-back still counts from
    // the stamp, never from the epoch of a word.
    waited = 0;
    while (!traffic.d_accepted[held] || pp_started <= held) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("held draw never started");
    end
    wait_cycles(20);
    for (int j = 0; j < pool.size(); j++)
      if (pool[j] == int'(held) * RING_WORDS) begin
        pool.delete(j);
        break;
      end
    traffic.word_epoch[traffic.d_mask_start[held]] = 8'(traffic.d_stamp[held] - 3);
    traffic.d_stale[held] = 1'b1;
    traffic.finish_draw(held);
    send_word({6'(held % window), 12'(traffic.d_ring_start[held]), 8'(traffic.d_stamp[held] - 3),
               traffic.mask_store[traffic.d_mask_start[held]]}, int'(held));
    while (inject_words.size() > 0 || pp_surv_valid)
      @(posedge clk);
    wait_cycles(10);
    fe_limit = 32'hFFFF_FFFF;
    prior = markers_accepted;
    traffic.add_markers(300);
    for (int n = 0; n < 4; n++)
      void'(traffic.add_random_draw());
    waited = 0;
    while (draw_low_run < 200) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail("marker burst never held back");
    end
    allowed = 0;
    while (marker_allowed(traffic.d_stamp[held] + allowed, traffic.d_stamp[held], 1'b1))
      allowed++;
    accepted = markers_accepted - prior;
    $display("markers taken behind the outstanding draw: %0d, of which %0d apply", accepted, allowed);

    // a port register may hold one more marker than is applied
    if (accepted < allowed || accepted > allowed + 1)
      fail($sformatf("%0d markers taken behind an outstanding draw, expected %0d", accepted, allowed));
    apb_read(REG_STATUS, value);
    if (value[15:8] != 8'(traffic.d_stamp[held] + allowed))
      fail($sformatf("epoch %02h while held back, expected %02h", value[15:8],
                     8'(traffic.d_stamp[held] + allowed)));

    // the prepass hears of markers only from the accepted stream, so none reaches it while held back
    prior = markers_accepted;
    wait_cycles(100);
    if (markers_accepted != prior || draw_low_run < 300)
      fail($sformatf("markers reached the prepass while draw_ready was low: %0d more", markers_accepted - prior));

    // its words are culled under the newest epoch the prepass has, which must not alias the stamp
    for (int unsigned w = 0; w < traffic.d_words[held]; w++)
      traffic.word_epoch[traffic.d_mask_start[held] + w] = 8'(markers_accepted);
    traffic.d_stale[held] = 1'b1;
    traffic.finish_draw(held);
    if (!traffic.d_replay[held])
      fail("bench did not mark the held draw for replay");
    pp_held_draw = -1;
    wait_quiet(20000);

    // with nothing outstanding every marker is taken, one a cycle
    start = cycle;
    prior = markers_accepted;
    traffic.add_markers(400);
    waited = 0;
    while (markers_accepted - prior < 400) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("marker burst with no draw outstanding stalled");
    end
    if (last_marker_cycle - start > 400 + 8)
      fail($sformatf("400 markers took %0d cycles", last_marker_cycle - start));
    traffic.stale_pct = 20;
    for (int n = 0; n < 10; n++)
      void'(traffic.add_random_draw());
    wait_quiet(20000);
    check_registers();

    // every tag in turn holds a culled draw, a surviving one, a stale one and a culled stale one,
    // in every other round with all the words ahead of the descriptors
    set_traffic(20, 0, 10, 90, 16);
    for (int round = 0; round < 8; round++) begin
      traffic.add_markers(1);
      if (round % 2 == 0)
        fe_limit = traffic.items.size();
      for (int unsigned n = 0; n < window; n++) begin
        kind = (traffic.draw_total % window + round / 2) % 4;
        if (kind == 1)
          void'(traffic.add_draw(2'(traffic.random.roll(3)), 64, 1 + traffic.random.roll(4), 300, 1'b0));
        else
          void'(traffic.add_draw(LIST, 16, 4 * (2 + traffic.random.roll(5)), kind == 2 ? 200 : 0, kind >= 2));
      end
      if (round % 2 == 0) begin
        waited = 0;
        while (pp_started < traffic.draw_total || pool.size() > 0 || pp_surv_valid) begin
          @(posedge clk);
          waited++;
          if (waited > 5000)
            fail("words ahead of the descriptors never all arrived");
        end
        fe_limit = 32'hFFFF_FFFF;
      end
      wait_quiet(10000);
    end
    check_registers();
  endtask

  // a full ring: a slow, dense draw ahead of culled and replayed ones

  task automatic run_ring();
    int unsigned dense;
    int unsigned single;
    int unsigned culled;
    int unsigned third;
    int unsigned long_draw;
    longint unsigned waits;
    int unsigned first_later;
    bit ring_full;
    int unsigned waited;
    watchdog_cycles = 40000;
    set_traffic(0, 0, 0, 100, 1);
    traffic.seg_length = 16;
    dense = traffic.add_draw(LIST, 64, 48, 500, 1'b0);
    void'(traffic.add_draw(LIST, 64, 1990, 0, 1'b0));
    void'(traffic.add_draw(LIST, 5, 40, 300, 1'b1));
    void'(traffic.add_draw(FAN, 64, 2000, 0, 1'b0));
    void'(traffic.add_draw(STRIP, 6, 20, 200, 1'b1));
    first_later = traffic.draw_total;
    void'(traffic.add_draw(LIST, 128, 30, 150, 1'b0));
    for (int n = 0; n < 14; n++)
      void'(traffic.add_draw(n % 4 == 3 ? STRIP : LIST, 128, 10 + traffic.random.roll(20), 150, n % 5 == 4));

    // the dense draw's words wait until every later word that fits is in
    pp_held_draw = int'(dense);
    go();
    waited = 0;
    ring_full = 1'b0;
    while (!ring_full) begin
      @(posedge clk);
      ring_full = pp_started == first_later && pool.size() == traffic.d_words[dense] && !pp_surv_valid;
      waited++;
      if (waited > 10000)
        fail("ring never filled");
    end
    if (RING_WORDS - (words_spent - words_returned) >= traffic.d_words[first_later])
      fail("bench did not fill the ring");
    $display("ring full: %0d words outstanding", words_spent - words_returned);
    af_ready_pct = 20;
    af_full_after_draw = int'(dense);
    pp_held_draw = -1;
    wait_quiet(30000);
    check_registers();

    // a one-word surviving draw held back behind a culled draw of 4,095 words fills the ring, and the
    // third draw can start only once all 4,096 words are back
    single = traffic.add_draw(LIST, 64, 1, 500, 1'b0);
    traffic.set_word(single, 0, traffic.mask_store[traffic.d_mask_start[single]] | 64'h1);
    traffic.finish_draw(single);
    culled = traffic.add_draw(LIST, 64, 4095, 0, 1'b0);
    third = traffic.add_draw(LIST, 64, 2, 500, 1'b1);
    pp_held_draw = int'(single);
    pp_window = 64;
    waited = 0;
    while (traffic.d_words_sent[culled] < traffic.d_words[culled]) begin
      @(posedge clk);
      waited++;
      if (waited > 6000)
        fail("culled draw of 4,095 words never arrived");
    end
    wait_cycles(20);
    credit_largest = 0;
    pp_held_draw = -1;
    wait_quiet(5000);
    $display("FIGURE full_ring_credit_beat %0d", credit_largest);

    // a culled draw of the whole ring, from a base away from zero, comes back in one beat
    credit_largest = 0;
    void'(traffic.add_draw(LIST, 64, 2, 500, 1'b0));
    void'(traffic.add_draw(LIST, 64, RING_WORDS, 0, 1'b0));
    void'(traffic.add_draw(LIST, 64, 2, 500, 1'b0));
    wait_quiet(10000);
    if (credit_largest != RING_WORDS)
      fail($sformatf("a culled draw of 4,096 words came back in beats of at most %0d words", credit_largest));

    // long draws read across culled stretches while one-word and culled draws stream in behind them,
    // in ring order, the prepass taking every credit at once
    pp_window = 1;
    af_ready_pct = 100;
    waits = surv_waits;
    for (int group = 0; group < 3; group++) begin
      long_draw = traffic.add_draw(LIST, 64, 1500, 0, 1'b0);
      for (int unsigned w = 0; w < 4; w++)
        traffic.set_word(long_draw, w, traffic.random_word(400));
      traffic.set_word(long_draw, 1499, traffic.random_word(100));
      traffic.finish_draw(long_draw);
      for (int n = 0; n < 24; n++) begin
        if (n % 8 == 7)
          void'(traffic.add_draw(LIST, 64, 3, 0, 1'b0));
        else
          void'(traffic.add_draw(LIST, 64, 1, n % 2 == 0 ? 0 : 1000, n % 11 == 5));
      end
    end
    wait_quiet(20000);
    $display("survivor words kept waiting while the long draws were read: %0d cycles", surv_waits - waits);
    check_registers();
  endtask

  // dense pairs before a long culled stretch, pairs of 2 and 6 survivors in turn, and draws with a sparse first pair

  // WINDOW list draws of 64 primitives, one word an instance, whose word pairs take the two
  // survivor counts in turn; every input is in before the output opens
  task automatic pair_burst(input int unsigned words, input int unsigned counts [2], input string name,
                            inout string shortfall);
    int unsigned d;
    int unsigned first;
    first = traffic.draw_total;
    for (int unsigned n = 0; n < window; n++) begin
      d = traffic.add_draw(LIST, 64, words, 0, 1'b0);
      for (int unsigned pair = 0; pair < words / 2; pair++)
        traffic.set_pair(d, pair, counts[pair % 2]);
      traffic.finish_draw(d);
    end
    measure_rate(first, 1'b1, name, shortfall);
  endtask

  // WINDOW list draws of 64 primitives with pairs word pairs each, pair j holding counts[j] survivors
  task automatic pair_pattern_burst(input int unsigned pairs, input int unsigned counts [5], input string name,
                                    inout string shortfall);
    int unsigned d;
    int unsigned first;
    first = traffic.draw_total;
    for (int unsigned n = 0; n < window; n++) begin
      d = traffic.add_draw(LIST, 64, 2 * pairs, 0, 1'b0);
      for (int unsigned pair = 0; pair < pairs; pair++)
        traffic.set_pair(d, pair, counts[pair]);
      traffic.finish_draw(d);
    end
    measure_rate(first, 1'b1, name, shortfall);
  endtask

  task automatic run_pairs();
    int unsigned d;
    int unsigned waited;
    string shortfall;
    watchdog_cycles = 30000;
    set_traffic(0, 0, 0, 50, 1);
    d = traffic.add_draw(LIST, 64, 420, 0, 1'b0);
    for (int unsigned w = 0; w < 8; w++)
      traffic.set_word(d, w, '1);
    for (int unsigned w = 8; w < 12; w++)
      traffic.set_word(d, w, traffic.random_word(500));
    for (int unsigned w = 412; w < 420; w++)
      traffic.set_word(d, w, traffic.random_word(300));
    traffic.finish_draw(d);
    af_full_after_draw = int'(d);

    d = traffic.add_draw(LIST, 128, 100, 0, 1'b0);
    for (int unsigned pair = 0; pair < 100; pair++)
      traffic.set_pair(d, pair, pair % 2 == 0 ? 2 : 6);
    traffic.finish_draw(d);
    traffic.d_phase[d] = 2;
    d = traffic.add_draw(LIST, 256, 8, 0, 1'b0);
    for (int unsigned pair = 0; pair < 16; pair++)
      traffic.set_pair(d, pair, pair % 2 == 0 ? 6 : 2);
    traffic.finish_draw(d);
    traffic.d_phase[d] = 2;

    traffic.seg_length = 16;
    d = traffic.add_draw(STRIP, 64, 300, 0, 1'b0);
    for (int unsigned w = 0; w < 6; w++)
      traffic.set_word(d, w, '1);
    traffic.set_word(d, 299, traffic.random_word(500));
    traffic.finish_draw(d);
    d = traffic.add_draw(FAN, 256, 40, 0, 1'b0);
    for (int unsigned w = 0; w < 12; w++)
      traffic.set_word(d, w, '1);
    traffic.set_word(d, 150, 64'h8000_0000_0000_0001);
    traffic.finish_draw(d);

    go();
    wait_quiet(25000);
    $display("FIGURE pair_prims_per_cycle %0.3f", phase_rate(2));
    check_registers();

    // dense three-word and one-word draws behind a long one, and draws with dense words among zero ones
    af_ready_pct = 50;
    pp_window = 8;
    void'(traffic.add_draw(LIST, 64, 40, 1000, 1'b0));
    for (int n = 0; n < 24; n++) begin
      void'(traffic.add_draw(LIST, 64, 3, 1000, 1'b0));
      void'(traffic.add_draw(LIST, 64, 1, 1000, 1'b0));
      if (n % 4 == 3) begin
        d = traffic.add_draw(LIST, 64, 120, 0, 1'b0);
        for (int unsigned w = 0; w < 120; w++)
          if (traffic.random.roll(6) == 0)
            traffic.set_word(d, w, traffic.random_word(traffic.random.roll(2) == 0 ? 1000 : 200));
        traffic.finish_draw(d);
      end
    end

    // the output stops for 100 cycles now and then, so reads pile up behind the compress
    af_hold_cycles = 100;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited % 250 == 0)
        af_hold_cycles = 100;
      if (waited > 30000)
        fail("dense draws with the output held never finished");
    end
    wait_quiet(1000);
    check_registers();

    // a draw of n survivors is owed n / 4 beats however they fall across its pairs
    shortfall = "";
    af_hold_cycles = 0;
    pp_window = 32;
    pair_burst(4, '{2, 6}, "pairs_2_6_prims_per_cycle", shortfall);
    pair_burst(4, '{0, 8}, "pairs_0_8_prims_per_cycle", shortfall);
    pair_burst(4, '{1, 7}, "pairs_1_7_prims_per_cycle", shortfall);
    pair_burst(4, '{3, 5}, "pairs_3_5_prims_per_cycle", shortfall);
    pair_burst(4, '{6, 2}, "pairs_6_2_prims_per_cycle", shortfall);
    pair_burst(8, '{2, 6}, "pairs_2_6_2_6_prims_per_cycle", shortfall);
    pair_burst(64, '{2, 6}, "pairs_2_6_64_words_prims_per_cycle", shortfall);

    // sparse pairs ahead of a dense one, whole beats of four in each draw
    pair_pattern_burst(3, '{0, 3, 9, 0, 0}, "pairs_0_3_9_prims_per_cycle", shortfall);
    pair_pattern_burst(3, '{1, 2, 9, 0, 0}, "pairs_1_2_9_prims_per_cycle", shortfall);
    pair_pattern_burst(3, '{3, 0, 9, 0, 0}, "pairs_3_0_9_prims_per_cycle", shortfall);
    pair_pattern_burst(4, '{0, 0, 12, 4, 0}, "pairs_0_0_12_4_prims_per_cycle", shortfall);

    // Three sparse or empty pairs ahead of a dense one. A beat may need survivors from four
    // pairs, and empty pairs must not cost a beat.
    pair_pattern_burst(4, '{0, 0, 0, 16, 0}, "pairs_0_0_0_16_prims_per_cycle", shortfall);
    pair_pattern_burst(4, '{1, 1, 1, 13, 0}, "pairs_1_1_1_13_prims_per_cycle", shortfall);
    pair_pattern_burst(4, '{3, 0, 0, 13, 0}, "pairs_3_0_0_13_prims_per_cycle", shortfall);
    pair_pattern_burst(4, '{0, 1, 2, 13, 0}, "pairs_0_1_2_13_prims_per_cycle", shortfall);
    pair_pattern_burst(5, '{0, 0, 0, 0, 20}, "pairs_0_0_0_0_20_prims_per_cycle", shortfall);
    if (shortfall != "")
      fail($sformatf("below 3.9 primitives a cycle:%s", shortfall));
    check_registers();
  endtask

  // back-to-back draws of one to seven survivors, markers between them

  task automatic run_small();
    int unsigned d;
    int unsigned bound;
    longint unsigned span;
    logic [1:0] topology;
    int unsigned prims;
    int unsigned insts;
    watchdog_cycles = 20000;
    set_traffic(0, 0, 0, 0, 2);
    traffic.seg_length = 0;
    bound = 0;
    for (int n = 0; n < 200; n++) begin
      if (traffic.random.roll(100) < 30)
        traffic.add_markers(1);
      topology = 2'(traffic.random.roll(3));
      prims = 1 + traffic.random.roll(16);
      insts = 1 + traffic.random.roll(2);
      d = traffic.add_draw(topology, prims, insts, 0, traffic.random.roll(100) < 5);
      traffic.scatter_survivors(d, 1 + traffic.random.roll(7));
      traffic.d_phase[d] = 3;
      bound += traffic.d_survivors[d] > 8 ? (traffic.d_survivors[d] + 3) / 4 : 2;
    end

    // queue up a backlog before the output opens
    go();
    wait_cycles(150);
    af_ready_pct = 100;
    wait_quiet(10000);
    span = phase_last[3] - phase_first[3] + 1;
    $display("FIGURE small_draw_cycles %0.2f", real'(span) / 200.0);
    if (span > bound + 24)
      fail($sformatf("200 small draws took %0d cycles, more than two a draw (%0d)", span, bound + 24));
    check_registers();

    // draws of one to four words with random survivors, so the last primitive falls in every lane
    set_traffic(0, 0, 0, 85, 4);
    for (int n = 0; n < 300; n++) begin
      prims = 33 + traffic.random.roll(224);
      d = traffic.add_draw(LIST, prims, 1, 1 + traffic.random.roll(600), traffic.random.roll(100) < 3);
      if (traffic.random.roll(4) == 0)
        traffic.set_word(d, traffic.d_words[d] - 1, 64'h0);
      traffic.finish_draw(d);
    end
    wait_quiet(10000);
    check_registers();
  endtask

  // strips and fans with short and long segments, then the head-to-output latency

  task automatic measure_latency(input int unsigned order, output longint unsigned latency);
    int unsigned d;
    longint unsigned arrival;
    fe_limit = traffic.items.size();
    pp_start_limit = traffic.draw_total;
    pp_seg_enable = 1'b0;
    traffic.seg_length = 16;
    case (order)
      0, 1: d = traffic.add_draw(LIST, 64, 1, 300, 1'b0);
      2: d = traffic.add_draw(STRIP, 64, 1, 300, 1'b0);
      3: d = traffic.add_draw(FAN, 64, 1, 0, 1'b0);
      default: d = traffic.add_draw(LIST, 64, 1200, 0, 1'b0);
    endcase
    case (order)
      0, 1, 2: traffic.set_word(d, 0, traffic.mask_store[traffic.d_mask_start[d]] | 64'h1);
      3: traffic.set_word(d, 0, 64'h0001_0000_0000_0000);
      default: begin
        // two survivors, a culled stretch, then survivors again
        traffic.set_word(d, 0, 64'h0000_0100_0000_0008);
        for (int unsigned w = 1100; w < 1200; w++)
          traffic.set_word(d, w, traffic.random_word(300));
      end
    endcase
    traffic.finish_draw(d);

    case (order)
      0: begin
        fe_limit = traffic.items.size();
        wait_cycles(30);
        pp_start_limit = traffic.draw_total;
      end
      1: begin
        pp_start_limit = traffic.draw_total;
        wait_cycles(30);
        fe_limit = traffic.items.size();
      end
      default: begin
        fe_limit = traffic.items.size();
        pp_start_limit = traffic.draw_total;
        wait_cycles(30);
        pp_seg_enable = 1'b1;
      end
    endcase
    arrival = 0;
    while (traffic.d_first_beat_cycle[d] == 0) begin
      @(posedge clk);
      if (arrival == 0 && traffic.draw_complete(d)) begin
        arrival = traffic.d_accept_cycle[d];
        if (traffic.d_last_word_cycle[d] > arrival)
          arrival = traffic.d_last_word_cycle[d];
        if (traffic.d_seg_count[d] > 0 && traffic.d_last_record_cycle[d] > arrival)
          arrival = traffic.d_last_record_cycle[d];
      end
      if (arrival > 0 && cycle > arrival + 500)
        fail("latency draw never came out");
    end
    if (arrival == 0)
      fail("latency draw came out before it was complete");
    latency = traffic.d_first_beat_cycle[d] - arrival;
    $display("latency, case %0d: %0d cycles", order, latency);
    pp_seg_enable = 1'b1;
    wait_quiet(2000);
  endtask

  // strips and fans in turn, every verdict set, segments of the given length
  task automatic segment_burst(input int unsigned length, input int unsigned prims, input int unsigned insts,
                               input int unsigned draws, input bit hold, input string name,
                               inout string shortfall);
    segment_burst_bound(length, prims, insts, draws, hold, name, 3.9, shortfall);
  endtask

  task automatic segment_burst_bound(input int unsigned length, input int unsigned prims, input int unsigned insts,
                                     input int unsigned draws, input bit hold, input string name, input real bound,
                                     inout string shortfall);
    int unsigned first;
    first = traffic.draw_total;
    traffic.seg_length = length;
    for (int unsigned n = 0; n < draws; n++)
      void'(traffic.add_draw(n % 2 == 0 ? STRIP : FAN, prims, insts, 1000, 1'b0));
    measure_rate_bound(first, hold, name, bound, shortfall);
  endtask

  task automatic run_segments();
    string shortfall;
    string short_segments;
    string long_draws;
    int unsigned lengths [4] = '{1, 2, 16, 0};
    int unsigned record_counts [9] = '{2, 3, 9, 10, 14, 16, 20, 24, 32};
    longint unsigned latency;
    longint unsigned worst;
    int unsigned waited;
    logic [1:0] topology;
    int unsigned prims;
    int unsigned insts;
    int unsigned density;
    bit stale;
    watchdog_cycles = 70000;
    set_traffic(10, 10, 30, 70, 16);
    traffic.stale_pct = 10;
    for (int n = 0; n < 40; n++) begin
      traffic.seg_length = lengths[n % 4];
      topology = traffic.random.roll(2) == 0 ? STRIP : FAN;
      prims = 1 + traffic.random.roll(120);
      insts = 1 + traffic.random.roll(3);
      density = traffic.pick_density();
      stale = traffic.random.roll(100) < traffic.stale_pct;
      void'(traffic.add_draw(topology, prims, insts, density, stale));
    end
    traffic.seg_length = 1;
    void'(traffic.add_draw(STRIP, 256, 2, 500, 1'b0));
    traffic.seg_length = 2;
    void'(traffic.add_draw(FAN, 512, 1, 500, 1'b0));
    traffic.seg_length = 16;
    void'(traffic.add_draw(STRIP, 300, 2, 1000, 1'b0));
    void'(traffic.add_draw(FAN, 48, 3, 0, 1'b1));
    go();
    wait_quiet(30000);

    // the output stops for 100 cycles now and then while later records stream in
    set_traffic(0, 0, 0, 80, 8);
    for (int n = 0; n < 40; n++) begin
      traffic.seg_length = lengths[n % 4];
      void'(traffic.add_draw(n % 3 == 0 ? FAN : STRIP, 8 + traffic.random.roll(120), 1 + traffic.random.roll(2),
                             traffic.pick_density(), 1'b0));
    end
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited % 200 == 20)
        af_hold_cycles = 100;
      if (waited > 20000)
        fail("strips and fans with the output held never finished");
    end
    wait_quiet(1000);

    // Sliding draws of nine 12-primitive records over three instances, each followed by a draw of
    // 4-primitive records, with sparse survivors and the output often closed. A sliding draw can
    // then read its record 3 again after the next draw's first records took the resident slots,
    // and that read must leave the bound of the next draw's record 2 alone.
    set_traffic(0, 0, 0, 40, 32);
    for (int n = 0; n < 400; n++) begin
      traffic.seg_length = 12;
      void'(traffic.add_draw(n % 2 == 0 ? STRIP : FAN, 108, 3, 300, 1'b0));
      traffic.seg_length = 4;
      void'(traffic.add_draw(n % 2 == 0 ? FAN : STRIP, 24, 1, 500, 1'b0));
    end
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited > 40000)
        fail("sliding draws ahead of short ones never finished");
    end
    wait_quiet(1000);

    // latency on an idle block: a port register, the write buffer, the bank write and the head
    // update come ahead of the nine edges, and af_valid is seen one cycle after it is loaded.
    // A hold left from the phase above would close the output, so it is cleared first.
    af_hold_cycles = 0;
    set_traffic(0, 0, 0, 100, 1);
    worst = 0;
    for (int unsigned order = 0; order < 5; order++) begin
      measure_latency(order, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 9 + 4)
      fail($sformatf("head-to-output latency of %0d cycles, bound 13", worst));
    check_registers();

    // Segments of four primitives over many instances, with the output open throughout, then
    // single-instance draws of eight-primitive segments queued up before the output opens. The
    // walk must keep one record a cycle across instance and draw boundaries.
    set_traffic(0, 0, 0, 100, 32);
    fe_limit = 32'hFFFF_FFFF;
    pp_start_limit = 32'hFFFF_FFFF;
    shortfall = "";
    segment_burst(4, 36, 16, 8, 1'b0, "instance_segs_9_prims_per_cycle", shortfall);
    segment_burst(4, 64, 16, 4, 1'b0, "instance_segs_16_prims_per_cycle", shortfall);
    segment_burst(4, 128, 16, 2, 1'b0, "instance_segs_32_prims_per_cycle", shortfall);
    segment_burst(4, 256, 16, 2, 1'b0, "instance_segs_64_prims_per_cycle", shortfall);
    segment_burst(8, 64, 1, 32, 1'b1, "draw_segs_8_prims_per_cycle", shortfall);
    segment_burst(8, 128, 1, 16, 1'b1, "draw_segs_16_prims_per_cycle", shortfall);

    // Two-primitive segments, every record stored before the output opens. The store gives one
    // record a cycle, so these run at two primitives a cycle; the 256 records take every credit.
    short_segments = "";
    segment_burst_bound(2, 64, 1, 8, 1'b1, "segs_2_records_32_prims_per_cycle", 1.95, short_segments);
    segment_burst_bound(2, 64, 16, 8, 1'b1, "segs_2_records_32_instances_16_prims_per_cycle", 1.95,
                        short_segments);
    segment_burst_bound(2, 32, 1, 16, 1'b1, "segs_2_records_16_prims_per_cycle", 1.95, short_segments);
    segment_burst_bound(2, 16, 1, 32, 1'b1, "segs_2_records_8_prims_per_cycle", 1.95, short_segments);

    // Draws of two- and three-primitive records, as many as the segment and tag credits allow,
    // every record stored before the output opens. The walk must still give one record a cycle
    // across draw boundaries, so a burst is checked at 0.975 of the segment length.
    long_draws = "";
    for (int unsigned length = 2; length <= 3; length++)
      foreach (record_counts[n])
        segment_burst_bound(length, record_counts[n] * length, 1,
                            (SEG_RECORDS / record_counts[n] < window) ? SEG_RECORDS / record_counts[n] : window, 1'b1,
                            $sformatf("short_segs_%0d_records_%0d_prims_per_cycle", length, record_counts[n]),
                            0.975 * length, long_draws);
    if (shortfall != "" || short_segments != "" || long_draws != "")
      fail($sformatf("below 3.9 primitives a cycle, 1.95 with two-primitive segments, or %s:%s%s%s",
                     "0.975 of the segment length", shortfall, short_segments, long_draws));
    check_registers();
  endtask

  // each reset alone, in mid-traffic

  // an APB read still open when the APB reset comes; the bench keeps it raised while the reset lasts
  task automatic apb_reset_during_access(input logic [11:0] address, input int unsigned edges);
    bit done;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    done = 1'b0;
    repeat (edges) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        done = 1'b1;
    end
    if (done)
      fail($sformatf("read of %03h ended within %0d edges, so the reset cannot meet it", address, edges));
    #1.3;
    apb_presetn = 1'b0;
    wait_apb_cycles(4);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    wait_apb_cycles(1);
    #2.1;
    apb_presetn = 1'b1;
  endtask

  // an access timed in apb_pclk edges, from the edge that starts it to the edge that ends it
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output longint unsigned edges);
    longint unsigned first;
    first = apb_edges;
    apb_access(write, address, wdata, rdata, error);
    edges = apb_edges - first;
  endtask

  // A STATUS read on a quiet block, cut by a core reset that falls 10 ps before apb_pclk edge k
  // after its setup edge. In zero-delay simulation every flop sees the reset alike, so this guards
  // only the outcome: the access ends with PSLVERR and zero or with the core's answer, and the bus
  // answers the next accesses once the core is back.
  task automatic status_cut_by_core_reset();
    logic [31:0] value;
    logic [31:0] answer;
    bit error;
    longint unsigned setups;
    longint unsigned edges;
    longint unsigned worst;
    worst = 0;
    for (int k = 1; k <= 7; k++) begin
      answer = {16'd0, 8'(markers_accepted), 8'd1};
      setups = apb_setups;
      fork
        apb_access(1'b0, REG_STATUS, 32'h0, value, error);
        begin
          wait (apb_setups != setups);
          repeat (k - 1)
            @(posedge apb_pclk);
          // 10 ps ahead of the next edge of the 10 ns APB clock
          #9.99;
          traffic_on = 1'b0;
          rst_n = 1'b0;
        end
      join
      $display("STATUS read with the core reset 10 ps ahead of edge %0d: PSLVERR %0d, data %08h", k, error, value);
      if (error ? value != 32'h0 : value != answer)
        fail($sformatf("STATUS read cut by the core reset at edge %0d ended with PSLVERR %0d and data %08h",
                       k, error, value));
      wait_apb_cycles(2);
      start_session();
      #0.37;
      rst_n = 1'b1;
      watch_ready_rise = 1'b1;

      // the APB side sees the core back after its synchronizer
      wait_apb_cycles(3);
      timed_access(1'b0, REG_STATUS, 32'h0, value, error, edges);
      if (error || value != 32'h1)
        fail($sformatf("STATUS after the core reset at edge %0d: PSLVERR %0d, data %08h", k, error, value));
      if (edges > worst)
        worst = edges;
      timed_access(1'b1, REG_ERROR, 32'hF, value, error, edges);
      if (error)
        fail($sformatf("ERROR write after the core reset at edge %0d ended with PSLVERR", k));
      if (edges > worst)
        worst = edges;
    end
    $display("FIGURE apb_edges_after_core_reset %0d", worst);
    if (worst > 20)
      fail($sformatf("an APB access after a core reset took %0d apb_pclk edges, bound 20", worst));
  endtask

  // A core reset while every port is mid-transfer: rst_n falls between two clock edges and stays
  // low, or makes a pulse that holds no edge. The port monitor samples every edge of it.
  task automatic reset_ports_busy(input bit pulse);
    int unsigned waited;
    set_traffic(40, 0, 0, 100, 32);
    traffic.seg_length = 1;
    for (int n = 0; n < 120; n++) begin
      if (n % 3 == 0)
        void'(traffic.add_draw(LIST, 64, 8 + traffic.random.roll(24), 100, 1'b0));
      else
        void'(traffic.add_draw(n % 3 == 1 ? STRIP : FAN, 8 + traffic.random.roll(56), 1, 500, 1'b0));
    end
    go();

    // a cycle in which draw, survivor, segment and output ports would all transfer at the next edge
    waited = 0;
    forever begin
      @(posedge clk);
      #0.3;
      if (draw_valid && draw_ready === 1'b1 && pp_surv_valid && pp_surv_ready === 1'b1 && pp_seg_valid
          && pp_seg_ready === 1'b1 && af_valid === 1'b1 && af_ready)
        break;
      waited++;
      if (waited > 5000)
        fail("draw, survivor, segment and output ports were never busy together");
    end
    reset_watch = 1'b1;
    rst_n = 1'b0;
    if (pulse) begin
      #0.4;
      rst_n = 1'b1;
      @(posedge clk);
      #0.1;
    end else begin
      wait_cycles(6);
    end
    traffic_on = 1'b0;
    wait_cycles(2);

    start_session();
    for (int n = 0; n < 40; n++)
      void'(traffic.add_random_draw());
    go();
    if (!pulse) begin
      #0.41;
      rst_n = 1'b1;
    end
    watch_ready_rise = 1'b1;
    wait_quiet(10000);
    check_registers();
  endtask

  // A core reset that falls now and lasts the given number of clk cycles. Zero makes a 0.27 ns
  // pulse, moved into the next half period of clk if it would hold an edge. A longer reset is
  // moved off an edge too, so that its fall and rise never race a clk edge.
  task automatic core_reset_now(input int unsigned cycles);
    real phase;
    real gap;
    phase = $realtime - $floor($realtime / period_ns) * period_ns;
    if (phase < period_ns - clk_high_ns)
      gap = period_ns - clk_high_ns - phase;
    else
      gap = period_ns - phase;
    if (cycles == 0 && gap < 0.33)
      #(gap + 0.1);
    else if (gap < 0.03)
      #(gap + 0.06);
    traffic_on = 1'b0;
    rst_n = 1'b0;
    if (cycles == 0)
      #0.27;
    else
      #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  // The APB side answers core registers again from the third apb_pclk edge after the core leaves
  // reset, which is the second clk edge after rst_n rises. One more edge is margin.
  task automatic wait_core_back();
    wait_cycles(2);
    wait_apb_cycles(4);
  endtask

  // A write of 1 to address, met by a core reset offset ns after A1, the edge that ends its setup phase
  task automatic write_met_by_reset(input logic [11:0] address, input int unsigned cycles, input real offset,
                                    output bit error, output logic [31:0] rdata);
    longint unsigned setups;
    setups = apb_setups;
    fork
      apb_access(1'b1, address, 32'h1, rdata, error);
      begin
        wait (apb_setups != setups);
        @(posedge apb_pclk);
        #(offset);
        core_reset_now(cycles);
      end
    join
    wait_core_back();
  endtask

  // CONTROL writes and BIST starts on an idle block, each met by a core reset that starts from A1
  // to A3 of its access: a pulse that holds no clk edge, or a reset of two or five clk cycles. The
  // setup phase of every such access ends before the APB side can see the core back, so it must end
  // with PSLVERR and zero data and leave CONTROL at 0 and the memory test idle once the core is back.
  // A write that had landed ahead of the reset would be cleared by it, so those reads hold for every
  // point whatever the access ended with.
  task automatic reset_sweep();
    int unsigned lengths [3] = '{0, 2, 5};
    string targets [2] = '{"control", "bist"};
    string kinds [3] = '{"pulse", "2_cycles", "5_cycles"};
    int unsigned taken [2][3];
    int unsigned taken_total;
    int unsigned no_error [2];
    int unsigned data_set;
    logic [11:0] address;
    logic [31:0] rdata;
    logic [31:0] value;
    real offset;
    bit error;
    bit read_error;
    bit hit;
    int unsigned polls;
    watchdog_cycles = cycle + 80000;
    traffic_on = 1'b0;
    data_set = 0;
    taken_total = 0;
    for (int target = 0; target < 2; target++) begin
      no_error[target] = 0;
      address = target == 0 ? REG_CONTROL : REG_BIST;
      for (int kind = 0; kind < 3; kind++) begin
        taken[target][kind] = 0;
        for (int n = 0; n < 30; n++) begin
          offset = 0.36 + real'(n) * 20.0 / 30.0;
          write_met_by_reset(address, lengths[kind], offset, error, rdata);
          hit = draw_ready !== 1'b1;
          apb_access(1'b0, address, 32'h0, value, read_error);
          if (read_error)
            fail($sformatf("%s read after the core reset ended with PSLVERR", targets[target]));
          hit = hit || (target == 0 ? value[0] : value[2:0] != 0);
          taken[target][kind] += hit;
          taken_total += hit;
          no_error[target] += !error;
          data_set += error && rdata != 0;
          if (hit || !error || (error && rdata != 0))
            $display("%s write met by a %0d-cycle core reset %0.2f ns after A1: PSLVERR %0d, data %08h, %s",
                     targets[target], lengths[kind], offset, error, rdata,
                     $sformatf("then reads %08h, draw_ready %b", value, draw_ready));

          // a start that was taken runs its test, so a further reset clears it ahead of the next point
          if (hit) begin
            core_reset_now(5);
            wait_core_back();
            polls = 0;
            do begin
              apb_read(address, value);
              polls++;
              if (polls > 60)
                fail($sformatf("%s still set after a further core reset: %08h", targets[target], value));
            end while (target == 0 ? value[0] : value[1:0] != 0 || draw_ready !== 1'b1);
          end
        end
      end
    end
    for (int target = 0; target < 2; target++) begin
      for (int kind = 0; kind < 3; kind++)
        $display("FIGURE reset_sweep_%s_%s_taken %0d", targets[target], kinds[kind], taken[target][kind]);
      $display("FIGURE reset_sweep_%s_no_error %0d", targets[target], no_error[target]);
    end
    $display("FIGURE reset_sweep_data_set %0d", data_set);
    if (taken_total + no_error[0] + no_error[1] + data_set != 0)
      fail($sformatf("of 180 writes met by a core reset, %0d took effect, %0d ended without PSLVERR, %0d returned data",
                     taken_total, no_error[0] + no_error[1], data_set));
    start_session();
  endtask

  task automatic run_resets();
    longint unsigned setups;
    logic [31:0] value;
    bit error;
    longint unsigned mark;
    watchdog_cycles = 40000;
    traffic.stale_pct = 10;
    set_traffic(20, 20, 20, 70, 32);
    for (int n = 0; n < 60; n++)
      void'(traffic.add_random_draw());
    go();
    wait_prims(200, 10000);

    // core reset while a BIST start waits for the core, then APB accesses while it lasts
    setups = apb_setups;
    fork
      begin
        apb_access(1'b1, REG_BIST, 32'h1, value, error);
        if (!error)
          fail("BIST write cut by the core reset ended without PSLVERR");
      end
      begin
        wait (apb_setups != setups);
        wait_apb_cycles(1);
        #1.29;
        traffic_on = 1'b0;
        rst_n = 1'b0;
      end
    join
    fork
      begin
        wait_apb_cycles(2);
        apb_access(1'b1, REG_BIST, 32'h1, value, error);
        if (!error)
          fail("BIST write during the core reset ended without PSLVERR");
        apb_access(1'b0, REG_ID, 32'h0, value, error);
        if (error || value != ID_VALUE)
          fail($sformatf("ID during the core reset reads %08h, error %0d", value, error));
        apb_access(1'b0, REG_STATUS, 32'h0, value, error);
        if (!error)
          fail("STATUS read during the core reset ended without PSLVERR");
      end
      #200;
    join

    // new traffic, offered from the first cycle after the reset
    start_session();
    for (int n = 0; n < 50; n++)
      void'(traffic.add_random_draw());
    go();
    #0.41;
    rst_n = 1'b1;
    watch_ready_rise = 1'b1;
    apb_access(1'b0, REG_STATUS, 32'h0, value, error);
    if (!error && value[15:8] != 0)
      fail($sformatf("STATUS right after the core reset reads %08h", value));
    wait_prims(200, 10000);

    // APB reset, with an access in flight
    mark = prims_seen;
    fork
      apb_access(1'b0, REG_PRIMS, 32'h0, value, error);
      begin
        wait_apb_cycles(2);
        #1.3;
        apb_presetn = 1'b0;
        #35;
        apb_presetn = 1'b1;
      end
    join
    apb_expect(REG_CONFIG, {16'h0, 8'h80, 1'b0, 7'(window)}, 32'h0000_FF7F, "CONFIG after the APB reset");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // the access is held open through the reset, and the next one starts at the first edge after it
    for (int edges = 0; edges < 3; edges++) begin
      apb_reset_during_access(edges == 1 ? REG_STATUS : REG_CONFIG, edges);
      apb_expect(REG_CONFIG, {16'h0, 8'h80, 1'b0, 7'(window)}, 32'hFFFF_FFFF, "CONFIG after an access cut by the APB reset");
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the APB reset");
      apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the APB reset");
    end
    wait_prims(mark + 100, 10000);
    wait_quiet(30000);
    check_registers();
    apb_expect(REG_BIST, 32'h0, 32'h0000_000F, "BIST after the write in reset");

    status_cut_by_core_reset();
    reset_ports_busy(1'b0);
    reset_ports_busy(1'b1);
    reset_sweep();
  endtask

  // memory test from APB: on an idle block, and while traffic arrives

  task automatic run_bist_idle(input bit report);
    logic [31:0] value;
    int unsigned polls;
    last_held_run = 0;
    apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS prior the memory test");
    apb_write(REG_BIST, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_BIST, value);
      polls++;
      if (polls > 50)
        fail("memory test never reported busy or done");
    end while (value[0] == 1'b0 && value[1] == 1'b0 && value[2] == 1'b0);
    if (value[2])
      fail("memory test refused on an idle block");
    if (value[0]) begin
      apb_expect(REG_STATUS, 32'h2, 32'h2, "STATUS ports-held bit during the memory test");
      apb_write(REG_BIST, 32'h1);
    end
    polls = 0;
    do begin
      wait_apb_cycles(20);
      apb_read(REG_BIST, value);
      polls++;
      if (polls > 60)
        fail("memory test never finished");
    end while (value[1] == 1'b0);
    if (value[3:0] != 4'b1010)
      fail($sformatf("BIST reads %08h after the test, expected done and all passed", value));
    apb_expect(REG_BIST_FAIL, 32'h0, 32'h000F_FFFF, "BIST_FAIL");
    wait_cycles(10);
    if (report)
      $display("FIGURE bist_cycles %0d", last_held_run);
    if (last_held_run > BIST_CYCLES + 4 + 16 || last_held_run < 256)
      fail($sformatf("memory test held the ports for %0d cycles", last_held_run));
    apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after the memory test");
  endtask

  task automatic expect_refused(input string reason);
    logic [31:0] value;
    int unsigned polls;
    apb_write(REG_BIST, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_BIST, value);
      polls++;
      if (polls > 60)
        fail($sformatf("memory test start with %s never decided", reason));
    end while (value[1] == 1'b0 && value[2] == 1'b0);
    if (value[2:0] != 3'b100)
      fail($sformatf("BIST reads %08h after a start with %s, expected refused", value, reason));
    wait_cycles(10);
    if (pp_surv_ready !== 1'b1 || pp_seg_ready !== 1'b1)
      fail($sformatf("readies did not rise again after a start refused with %s", reason));
  endtask

  // one descriptor offered a given number of cycles after the setup edge of a start on an idle block
  task automatic start_against_descriptor(input int offset, output bit refused, output int unsigned drop);
    logic [31:0] value;
    int unsigned polls;
    longint unsigned setups;
    fe_limit = traffic.items.size();
    pp_start_limit = traffic.draw_total;
    if (offset >= 0)
      void'(traffic.add_draw(LIST, 8, 1, 500, 1'b0));
    setups = apb_setups;
    drop = 0;
    fork
      apb_write(REG_BIST, 32'h1);
      begin
        wait (apb_setups != setups);
        while (offset >= 0 && cycle < apb_setup_cycle + longint'(offset))
          @(posedge clk);
        fe_limit = traffic.items.size();
        pp_start_limit = traffic.draw_total;
        while (drop == 0 && cycle < apb_setup_cycle + 200) begin
          if (draw_ready === 1'b0)
            drop = int'(cycle - apb_setup_cycle);
          @(posedge clk);
        end
      end
    join
    polls = 0;
    do begin
      wait_apb_cycles(20);
      apb_read(REG_BIST, value);
      polls++;
      if (polls > 60)
        fail("memory test start against a descriptor never finished");
    end while (value[1] == 1'b0 && value[2] == 1'b0);
    refused = value[2];
    if (!refused && value[3:0] != 4'b1010)
      fail($sformatf("BIST reads %08h after a test with a descriptor at the port", value));
    wait_quiet(5000);
    fe_limit = 32'hFFFF_FFFF;
    pp_start_limit = 32'hFFFF_FFFF;
  endtask

  // A STATUS read while one descriptor streams in among markers, from the given number of cycles
  // after the read's setup edge. The epoch field dates the read: once it counts two markers behind
  // the descriptor, the descriptor has been taken and the block cannot be idle.
  task automatic status_against_descriptor(input int unsigned delay, output int unsigned behind);
    logic [31:0] value;
    bit error;
    longint unsigned setups;
    int unsigned d;
    fe_limit = traffic.items.size();
    pp_start_limit = traffic.draw_total;
    traffic.add_markers(4);
    d = traffic.add_draw(LIST, 8, 1, 0, 1'b0);
    traffic.add_markers(40);
    setups = apb_setups;
    fork
      apb_access(1'b0, REG_STATUS, 32'h0, value, error);
      begin
        wait (apb_setups != setups);
        wait_cycles(delay);
        fe_limit = 32'hFFFF_FFFF;
      end
    join
    if (error)
      fail("STATUS read against a descriptor ended with PSLVERR");
    behind = 8'(value[15:8] - 8'(traffic.d_stamp[d]));
    if (behind >= 2 && behind <= 40 && value[0] !== 1'b0)
      fail($sformatf("STATUS reads %08h, idle with the epoch %0d markers behind a descriptor taken", value, behind));
    pp_start_limit = 32'hFFFF_FFFF;
    wait_quiet(5000);
  endtask

  task automatic run_memtest();
    logic [31:0] value;
    int unsigned polls;
    int unsigned held;
    bit refused;
    int unsigned drop;
    int unsigned unused;
    int unsigned refusals;
    int unsigned landed;
    int unsigned behind;
    watchdog_cycles = 60000;
    run_bist_idle(1'b1);

    // a start with a draw outstanding is refused, and nothing is lost
    traffic.stale_pct = 10;
    set_traffic(10, 10, 10, 80, 16);
    for (int n = 0; n < 30; n++)
      void'(traffic.add_random_draw());
    held = 4;
    pp_held_draw = int'(held);
    go();
    wait_prims(20, 10000);
    apb_write(REG_BIST, 32'h1);
    polls = 0;
    do begin
      apb_read(REG_BIST, value);
      polls++;
      if (polls > 60)
        fail("memory test start never decided");
    end while (value[1] == 1'b0 && value[2] == 1'b0);
    if (value[2:0] != 3'b100)
      fail($sformatf("BIST reads %08h after a start with a draw outstanding, expected refused", value));
    pp_held_draw = -1;
    wait_quiet(20000);
    check_registers();

    // a start while a marker is held back in the draw port behind a draw that keeps its words
    held = traffic.add_draw(LIST, 40, 2, 300, 1'b0);
    pp_held_draw = int'(held);
    traffic.add_markers(300);
    for (int n = 0; n < 4; n++)
      void'(traffic.add_random_draw());
    polls = 0;
    while (draw_low_run < 50) begin
      @(posedge clk);
      polls++;
      if (polls > 3000)
        fail("marker burst never held back");
    end
    expect_refused("a marker held back");
    pp_held_draw = -1;
    wait_quiet(20000);
    check_registers();

    // a start while the queue is full and one more descriptor waits at the port
    pp_enable = 1'b0;
    for (int n = 0; n < QUEUE_DEPTH + 8; n++)
      void'(traffic.add_draw(LIST, 1 + traffic.random.roll(8), 1, 500, 1'b0));
    polls = 0;
    while (draw_low_run < 50) begin
      @(posedge clk);
      polls++;
      if (polls > 3000)
        fail("draw port never held back with a full queue");
    end
    expect_refused("a full queue");
    pp_enable = 1'b1;
    wait_quiet(20000);
    check_registers();

    // a descriptor taken just before the readies drop must refuse the start; one offered after waits
    set_traffic(0, 0, 0, 100, 1);
    start_against_descriptor(-1, refused, drop);
    if (refused)
      fail("memory test refused on an idle block");
    refusals = 0;
    for (int offset = int'(drop) - 3; offset <= int'(drop) + 1; offset++) begin
      start_against_descriptor(offset, refused, unused);
      refusals += refused;
    end
    $display("starts against a descriptor: readies drop %0d cycles after the setup edge, %0d of 5 refused",
             drop, refusals);
    if (refusals == 0 || refusals == 5)
      fail("starts against a descriptor did not cross from refused to run");
    check_registers();

    // STATUS reads against a descriptor offered later each time, until a read comes ahead of it
    landed = 0;
    for (int unsigned delay = 0; delay < 40; delay++) begin
      status_against_descriptor(delay, behind);
      landed += behind == 2;
      if (behind > 40)
        break;
    end
    $display("STATUS reads landed two markers behind a descriptor: %0d", landed);
    if (landed == 0)
      fail("no STATUS read landed two markers behind a descriptor");
    check_registers();

    // the next start clears refused and runs; traffic afterwards rewrites every word it reads
    run_bist_idle(1'b0);
    for (int n = 0; n < 20; n++)
      void'(traffic.add_random_draw());
    wait_quiet(20000);
    check_registers();
  endtask

  // empty draws while the prepass stalls, then a full descriptor queue

  task automatic run_empty();
    int unsigned d;
    int unsigned first;
    int unsigned accepted;
    int unsigned waited;
    logic [1:0] topology;
    int unsigned prims;
    int unsigned insts;
    bit stale;
    watchdog_cycles = 30000;
    set_traffic(10, 0, 0, 100, 8);
    for (int n = 0; n < 40; n++) begin
      if (traffic.random.roll(100) < 20)
        traffic.add_markers(1);
      topology = 2'(traffic.random.roll(3));
      stale = traffic.random.roll(100) < 25;
      if (n % 3 == 2) begin
        prims = 1 + traffic.random.roll(40);
        insts = 1 + traffic.random.roll(3);
      end else if (traffic.random.roll(2) == 0) begin
        prims = 0;
        insts = traffic.random.roll(65536);
      end else begin
        prims = 1 + traffic.random.roll(262144);
        insts = 0;
      end
      d = traffic.add_draw(topology, prims, insts, 300, stale);
    end
    traffic_on = 1'b1;
    fe_enable = 1'b1;
    pp_seg_enable = 1'b1;
    pp_enable = 1'b0;
    wait_cycles(400);
    if (credit_beats != 0)
      fail("credit beat prior the prepass started any draw");
    if (fe_next != traffic.items.size())
      fail("draw port did not take 40 draws while the prepass stalled");

    // the prepass starts one draw every 25 cycles
    pp_start_gap = 25;
    pp_enable = 1'b1;
    wait_quiet(20000);
    pp_start_gap = 0;
    check_registers();

    // with the prepass stalled, the queue takes 128 descriptors and then holds the port
    pp_enable = 1'b0;
    first = traffic.draw_total;
    for (int n = 0; n < 160; n++)
      void'(traffic.add_draw(LIST, 1 + traffic.random.roll(8), 1, 500, 1'b0));
    waited = 0;
    while (draw_low_run < 100) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("draw port never held back with a full queue");
    end
    accepted = 0;
    for (int unsigned n = first; n < traffic.draw_total; n++)
      accepted += traffic.d_accepted[n];
    $display("descriptors taken while the prepass stalled: %0d", accepted);
    if (accepted < QUEUE_DEPTH || accepted > QUEUE_DEPTH + 2)
      fail($sformatf("%0d descriptors taken into a queue of 128", accepted));
    pp_enable = 1'b1;
    wait_quiet(20000);
    check_registers();
  endtask

  // protocol errors and the register map

  task automatic wait_words(input int unsigned d);
    int unsigned waited;
    waited = 0;
    while (traffic.d_words_sent[d] < traffic.d_words[d]) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("words of draw %0d never arrived", d));
    end
  endtask

  // one record for draw d, sent once its words are in and ahead of its descriptor
  task automatic record_ahead(input int unsigned d, input logic [31:0] index);
    fe_limit = traffic.items.size() - 1;
    wait_words(d);
    send_record({6'(d % window), 32'h0, index, 1'b1}, int'(d));
    while (inject_records.size() > 0 || pp_seg_valid)
      @(posedge clk);
    wait_cycles(10);
    if (traffic.d_accepted[d])
      fail($sformatf("descriptor of draw %0d taken ahead of its record", d));
    fe_limit = 32'hFFFF_FFFF;
  endtask

  // Waits until every descriptor offered so far is taken and has a free tag, plus 20 cycles for the way
  // from the port into the window. A CONTROL write after this reaches none of them and every later draw.
  task automatic settle_window();
    int unsigned waited;
    waited = 0;
    while (fe_next < traffic.items.size() || traffic.draw_total - tags_returned > window) begin
      @(posedge clk);
      waited++;
      if (waited > 3000)
        fail($sformatf("draws before the CONTROL write never settled: %0d of %0d taken, %0d tags back",
                       fe_next, traffic.items.size(), tags_returned));
    end
    wait_cycles(20);
  endtask

  // FULL_REPLAY set with a long draw expanding and later draws waiting behind a held one, then cleared
  // with the replaying draws still waiting
  task automatic full_replay_in_flight();
    int unsigned long_draw;
    int unsigned held;
    int unsigned first_forced;
    int unsigned first_after;
    int unsigned forced;
    int unsigned waited;
    set_traffic(10, 10, 10, 60, 16);
    traffic.stale_pct = 20;
    traffic.seg_length = 0;
    long_draw = traffic.add_draw(LIST, 64, 300, 300, 1'b0);
    for (int n = 0; n < 6; n++)
      void'(traffic.add_random_draw());
    held = traffic.add_draw(LIST, 16, 4, 200, 1'b0);
    void'(traffic.add_draw(LIST, 12, 8, 0, 1'b0));
    for (int n = 0; n < 3; n++)
      void'(traffic.add_random_draw());
    pp_held_draw = int'(held);
    fe_limit = traffic.items.size();
    waited = 0;
    while (traffic.d_first_beat_cycle[long_draw] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000)
        fail("long draw never started its output");
    end
    settle_window();

    // set, with the other bits written as ones
    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
    if (exp_draw != long_draw || exp_v < 0)
      fail("bench: the long draw was not expanding when FULL_REPLAY landed");
    apb_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after setting FULL_REPLAY");

    // culled, partly culled, stale, empty, strip and fan draws all replay, the empty ones excepted
    traffic.full_replay = 1'b1;
    first_forced = traffic.draw_total;
    void'(traffic.add_draw(LIST, 12, 20, 0, 1'b0));
    void'(traffic.add_draw(STRIP, 40, 3, 0, 1'b0));
    void'(traffic.add_draw(FAN, 7, 5, 100, 1'b0));
    void'(traffic.add_draw(LIST, 0, 9, 0, 1'b0));
    void'(traffic.add_draw(FAN, 33, 0, 0, 1'b0));
    void'(traffic.add_draw(LIST, 100, 2, 500, 1'b1));
    void'(traffic.add_draw(LIST, 64, 2, 1000, 1'b0));
    for (int n = 0; n < 7; n++)
      void'(traffic.add_random_draw());
    fe_limit = traffic.items.size();
    settle_window();
    forced = 0;
    for (int unsigned d = first_forced; d < traffic.draw_total; d++) begin
      if (!traffic.d_replay[d] && !traffic.draw_empty(d))
        fail($sformatf("bench did not mark draw %0d for replay", d));
      forced += traffic.d_replay[d] && !traffic.d_stale[d];
    end

    // cleared while those draws wait behind the held one; they keep their replay
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after clearing FULL_REPLAY");
    traffic.full_replay = 1'b0;
    first_after = traffic.draw_total;
    void'(traffic.add_draw(LIST, 12, 20, 0, 1'b0));
    void'(traffic.add_draw(STRIP, 40, 3, 0, 1'b0));
    void'(traffic.add_draw(LIST, 100, 2, 300, 1'b1));
    for (int n = 0; n < 9; n++)
      void'(traffic.add_random_draw());
    fe_limit = 32'hFFFF_FFFF;
    pp_held_draw = -1;
    wait_quiet(20000);
    $display("FULL_REPLAY reached draws %0d to %0d, %0d of which replay by the bit alone; culling again from draw %0d",
             first_forced, first_after - 1, forced, first_after);
    check_registers();
    traffic.stale_pct = 0;
    set_traffic(0, 0, 0, 100, 4);
  endtask

  task automatic run_errors();
    logic [31:0] value;
    logic [31:0] config_value;
    bit error;
    int unsigned held;
    int unsigned target;
    int unsigned list_draw;
    int unsigned reserved;
    int unsigned surplus;
    int unsigned empty_draw;
    int unsigned big;
    int unsigned waited;
    watchdog_cycles = 30000;
    apb_read(REG_CONFIG, config_value);
    apb_expect(REG_CONFIG | 12'h3, config_value, 32'hFFFF_FFFF, "CONFIG with address bits 1:0 set");
    apb_write(REG_CONFIG, 32'h0);
    apb_expect(REG_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG after a write");
    apb_write(REG_DRAWS, 32'h1234);
    apb_expect(REG_DRAWS, 32'h0, 32'hFFFF_FFFF, "DRAWS after a write");
    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
    apb_access(1'b0, 12'h01C, 32'h0, value, error);
    if (!error)
      fail("read of unmapped 01C ended without PSLVERR");
    apb_access(1'b1, 12'h01C, 32'h1, value, error);
    if (!error)
      fail("write to unmapped 01C ended without PSLVERR");
    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write to 01C");
    apb_access(1'b0, 12'hFFC, 32'h0, value, error);
    if (!error)
      fail("read of unmapped FFC ended without PSLVERR");
    apb_access(1'b1, 12'h030, 32'hFFFF_FFFF, value, error);
    if (!error)
      fail("write to unmapped 030 ended without PSLVERR");

    // records for a list draw, an empty draw and a reserved-topology draw, each ahead of its descriptor
    set_traffic(0, 0, 0, 100, 4);
    go();
    record_ahead(traffic.add_draw(LIST, 8, 2, 500, 1'b0), 32'h20);
    record_ahead(traffic.add_draw(STRIP, 0, 7, 0, 1'b0), 32'h30);
    record_ahead(traffic.add_draw(RESERVED_TOPOLOGY, 9, 2, 500, 1'b0), 32'h38);
    expected_error = 4'hA;
    wait_quiet(5000);
    check_registers();
    apb_write(REG_ERROR, 32'hA);
    expected_error = 0;

    void'(traffic.add_draw(RESERVED_TOPOLOGY, 20, 3, 500, 1'b0));
    expected_error[3] = 1'b1;
    held = traffic.add_draw(LIST, 64, 4, 300, 1'b0);
    target = traffic.add_draw(LIST, 30, 2, 400, 1'b0);
    list_draw = traffic.add_draw(LIST, 8, 1, 500, 1'b0);
    reserved = traffic.add_draw(RESERVED_TOPOLOGY, 40, 5, 600, 1'b0);
    pp_held_draw = int'(held);
    waited = 0;
    while (!(traffic.draw_complete(target) && traffic.draw_complete(reserved) && traffic.d_accepted[list_draw])) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("error draws never arrived");
    end
    wait_cycles(20);

    // a word for a draw that already has all of its words
    send_word({6'(target % window), 12'(traffic.d_ring_start[target]), 8'(traffic.d_stamp[target] + 5),
               64'hFFFF_FFFF_FFFF_FFFF}, -1);
    expected_error[0] = 1'b1;
    // a record for a list draw
    send_record({6'(list_draw % window), 32'h0, 32'h0, 1'b1}, int'(list_draw));
    expected_error[1] = 1'b1;
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'hB, 32'hF, "ERROR after the surplus word and record");

    // write one to clear, a bit at a time
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'hA, 32'hF, "ERROR after clearing bit 0");
    apb_write(REG_ERROR, 32'h2);
    apb_expect(REG_ERROR, 32'h8, 32'hF, "ERROR after clearing bit 1");

    // a draw of the reserved topology is a list, so a record for it is surplus
    send_record({6'(reserved % window), 32'h0, 32'h10, 1'b1}, int'(reserved));
    expected_error = 4'hA;
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'hA, 32'hF, "ERROR after a record for a reserved-topology draw");
    pp_held_draw = -1;
    wait_quiet(10000);
    check_registers();
    apb_write(REG_ERROR, 32'hA);
    apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing");
    expected_error = 0;

    // a record for an empty draw whose descriptor is in, while its word is held back
    empty_draw = traffic.add_draw(FAN, 5, 0, 0, 1'b0);
    pp_held_draw = int'(empty_draw);
    while (!traffic.d_accepted[empty_draw])
      @(posedge clk);
    wait_cycles(20);
    send_record({6'(empty_draw % window), 32'h0, 32'h40, 1'b1}, int'(empty_draw));
    while (inject_records.size() > 0 || pp_seg_valid)
      @(posedge clk);
    wait_cycles(10);
    pp_held_draw = -1;
    expected_error[1] = 1'b1;
    wait_quiet(5000);
    check_registers();
    apb_write(REG_ERROR, 32'h2);
    expected_error = 0;

    full_replay_in_flight();

    // the 257th record of a strip is dropped, so the draw never completes
    pp_seg_enable = 1'b0;
    surplus = traffic.add_draw(STRIP, 300, 1, 500, 1'b0);
    wait_words(surplus);
    while (!traffic.d_accepted[surplus])
      @(posedge clk);
    for (int unsigned r = 0; r <= SEG_RECORDS; r++)
      send_record({6'(surplus % window), 32'(r), 32'(traffic.random.roll(32'h1000_0000)), r == SEG_RECORDS},
                  int'(surplus));
    while (inject_records.size() > 0 || pp_seg_valid)
      @(posedge clk);
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'h2, 32'hF, "ERROR after a 257th record");
    apb_write(REG_ERROR, 32'h2);
    apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing bit 1");

    // the same for a strip whose 257 records all come ahead of its descriptor
    fe_limit = traffic.items.size();
    surplus = traffic.add_draw(STRIP, 300, 1, 500, 1'b0);
    wait_words(surplus);
    for (int unsigned r = 0; r <= SEG_RECORDS; r++)
      send_record({6'(surplus % window), 32'(r), 32'(traffic.random.roll(32'h1000_0000)), r == SEG_RECORDS},
                  int'(surplus));
    while (inject_records.size() > 0 || pp_seg_valid)
      @(posedge clk);
    wait_cycles(10);
    fe_limit = 32'hFFFF_FFFF;
    while (!traffic.d_accepted[surplus])
      @(posedge clk);
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'h2, 32'hF, "ERROR after 257 records ahead of the descriptor");
    apb_write(REG_ERROR, 32'h2);

    // an oversized draw sets its bit; a core reset clears every register
    big = traffic.add_draw(LIST, 262144, 2, 0, 1'b0);
    while (!traffic.d_accepted[big])
      @(posedge clk);
    wait_cycles(20);
    apb_expect(REG_ERROR, 32'h4, 32'hF, "ERROR after an oversized draw");
    apb_write(REG_CONTROL, 32'h1);
    apb_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL before the core reset");
    #0.53;
    traffic_on = 1'b0;
    rst_n = 1'b0;
    #40;
    start_session();
    #0.2;
    rst_n = 1'b1;
    watch_ready_rise = 1'b1;
    // The APB side sees the core out of reset at the third apb_pclk edge
    // after the core leaves it, which is the second clk edge after rst_n.
    wait_cycles(2);
    repeat (3) @(posedge apb_pclk);
    apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after the core reset");
    apb_expect(REG_DRAWS, 32'h0, 32'hFFFF_FFFF, "DRAWS after the core reset");
    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the core reset");
    traffic.stale_pct = 10;
    for (int n = 0; n < 10; n++)
      void'(traffic.add_random_draw());
    go();
    wait_quiet(10000);
    check_registers();
  endtask

  // sustained output at 10%, 25% and 50% survivors, a culled stretch, then mixed traffic

  task automatic run_workload();
    int unsigned d;
    int unsigned culled;
    int unsigned first;
    int unsigned survivors;
    int unsigned bit_index;
    real rate;
    real skip;
    watchdog_cycles = 20000;
    set_traffic(0, 0, 0, 100, 4);
    for (int n = 0; n < 10; n++) begin
      d = traffic.add_draw(LIST, 1024, 2, 100, 1'b0);
      traffic.d_phase[d] = 1;
    end
    for (int n = 0; n < 8; n++) begin
      d = traffic.add_draw(LIST, 512, 2, 250, 1'b0);
      traffic.d_phase[d] = 1;
    end
    for (int n = 0; n < 8; n++) begin
      d = traffic.add_draw(LIST, 256, 2, 500, 1'b0);
      traffic.d_phase[d] = 1;
    end

    // 1,536 zero words inside one instance of 108,800 primitives
    culled = traffic.add_draw(LIST, 64 * 1700, 1, 100, 1'b0);
    for (int unsigned w = 100; w < 1636; w++)
      traffic.set_word(culled, w, 64'h0);
    first = traffic.d_mask_start[culled];
    traffic.set_word(culled, 99, traffic.mask_store[first + 99] | 64'h8000_0000_0000_0000);
    traffic.set_word(culled, 1636, traffic.mask_store[first + 1636] | 64'hFF);
    traffic.finish_draw(culled);

    // a whole number of beats ahead of the stretch, so that no partial beat waits across it
    survivors = 0;
    for (int unsigned w = 0; w < 100; w++)
      survivors += $countones(traffic.mask_store[first + w]);
    bit_index = 0;
    while (survivors % 4 != 0) begin
      if (traffic.mask_store[first + 98][bit_index])
        survivors--;
      else
        survivors++;
      traffic.mask_store[first + 98][bit_index] = !traffic.mask_store[first + 98][bit_index];
      bit_index++;
    end
    traffic.finish_draw(culled);
    culled_draw = int'(culled);
    culled_v_before = 99 * 64 + 63;
    culled_v_after = 1636 * 64;

    traffic.stale_pct = 10;
    traffic.seg_length = 16;
    for (int n = 0; n < 25; n++) begin
      if (traffic.random.roll(100) < 20)
        traffic.add_markers(1);
      void'(traffic.add_random_draw());
    end
    go();
    wait_quiet(15000);
    rate = phase_rate(1);
    // timed from the beat ahead of the last survivor, because a group may wait at the stretch for more
    skip = real'(culled_v_after - culled_v_before) / real'(culled_cycle_after - culled_cycle_before - 1);
    $display("culled stretch: beat ahead of survivor %0d at cycle %0d, survivor %0d at cycle %0d",
             culled_v_before, culled_cycle_before, culled_v_after, culled_cycle_after);
    $display("FIGURE prims_per_cycle %0.3f", rate);
    $display("FIGURE culled_prims_per_cycle %0.1f", skip);
    if (rate < 3.9)
      fail($sformatf("sustained rate of %0.3f primitives a cycle, below 3.9", rate));
    // one cycle either side of the stretch is measurement slack
    if (skip < 126.0)
      fail($sformatf("culled stretch passed at %0.1f primitives a cycle, not 128", skip));
    check_registers();
  endtask
