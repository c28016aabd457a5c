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
    held = traffic.add_draw(LIST, 40, 3, 300, 1'b0);
    pp_held_draw = int'(held);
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

  // dense pairs before a long culled stretch, and pairs of 2 and 6 survivors in turn

  task automatic run_pairs();
    int unsigned d;
    int unsigned waited;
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

  task automatic run_segments();
    int unsigned lengths [4] = '{1, 2, 16, 0};
    longint unsigned latency;
    longint unsigned worst;
    int unsigned waited;
    logic [1:0] topology;
    int unsigned prims;
    int unsigned insts;
    int unsigned density;
    bit stale;
    watchdog_cycles = 40000;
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

    // latency on an idle block: a port register, the write buffer, the bank write and the head
    // update come ahead of the nine edges, and af_valid is seen one cycle after it is loaded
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

  task automatic run_memtest();
    logic [31:0] value;
    int unsigned polls;
    int unsigned held;
    bit refused;
    int unsigned drop;
    int unsigned unused;
    int unsigned refusals;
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

  task automatic run_errors();
    logic [31:0] value;
    logic [31:0] config_value;
    bit error;
    int unsigned held;
    int unsigned target;
    int unsigned list_draw;
    int unsigned reserved;
    int unsigned surplus;
    int unsigned early;
    int unsigned big;
    int unsigned waited;
    watchdog_cycles = 30000;
    apb_read(REG_CONFIG, config_value);
    apb_expect(REG_CONFIG | 12'h3, config_value, 32'hFFFF_FFFF, "CONFIG with address bits 1:0 set");
    apb_write(REG_CONFIG, 32'h0);
    apb_expect(REG_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG after a write");
    apb_write(REG_DRAWS, 32'h1234);
    apb_expect(REG_DRAWS, 32'h0, 32'hFFFF_FFFF, "DRAWS after a write");
    apb_access(1'b0, 12'h018, 32'h0, value, error);
    if (!error)
      fail("read of unmapped 018 ended without PSLVERR");
    apb_access(1'b0, 12'hFFC, 32'h0, value, error);
    if (!error)
      fail("read of unmapped FFC ended without PSLVERR");
    apb_access(1'b1, 12'h030, 32'hFFFF_FFFF, value, error);
    if (!error)
      fail("write to unmapped 030 ended without PSLVERR");

    set_traffic(0, 0, 0, 100, 4);
    void'(traffic.add_draw(RESERVED_TOPOLOGY, 20, 3, 500, 1'b0));
    expected_error[3] = 1'b1;
    held = traffic.add_draw(LIST, 64, 4, 300, 1'b0);
    target = traffic.add_draw(LIST, 30, 2, 400, 1'b0);
    list_draw = traffic.add_draw(LIST, 8, 1, 500, 1'b0);
    reserved = traffic.add_draw(RESERVED_TOPOLOGY, 40, 5, 600, 1'b0);
    pp_held_draw = int'(held);
    go();
    waited = 0;
    while (!(traffic.draw_complete(target) && traffic.draw_complete(reserved) && traffic.d_accepted[list_draw])) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail("error draws never arrived");
    end
    wait_cycles(20);

    // a word for a draw that already has all of its words
    inject_words.push_back({6'(target % window), 12'(traffic.d_ring_start[target]),
                            8'(traffic.d_stamp[target] + 5), 64'hFFFF_FFFF_FFFF_FFFF});
    expected_error[0] = 1'b1;
    // a record for a list draw
    inject_records.push_back({6'(list_draw % window), 32'h0, 32'h0, 1'b1});
    traffic.d_extra_records[list_draw] = 1;
    expected_error[1] = 1'b1;
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'hB, 32'hF, "ERROR after the surplus word and record");

    // write one to clear, a bit at a time
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'hA, 32'hF, "ERROR after clearing bit 0");
    apb_write(REG_ERROR, 32'h2);
    apb_expect(REG_ERROR, 32'h8, 32'hF, "ERROR after clearing bit 1");

    // a draw of the reserved topology is a list, so a record for it is surplus
    inject_records.push_back({6'(reserved % window), 32'h0, 32'h10, 1'b1});
    traffic.d_extra_records[reserved] = 1;
    expected_error = 4'hA;
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'hA, 32'hF, "ERROR after a record for a reserved-topology draw");
    pp_held_draw = -1;
    wait_quiet(10000);
    check_registers();
    apb_write(REG_ERROR, 32'hA);
    apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing");
    expected_error = 0;

    // a record for a list draw that comes ahead of the draw's descriptor
    fe_limit = traffic.items.size();
    early = traffic.add_draw(LIST, 8, 2, 500, 1'b0);
    wait_words(early);
    inject_records.push_back({6'(early % window), 32'h0, 32'h20, 1'b1});
    traffic.d_extra_records[early] = 1;
    while (inject_records.size() > 0 || pp_seg_valid)
      @(posedge clk);
    wait_cycles(10);
    fe_limit = 32'hFFFF_FFFF;
    expected_error[1] = 1'b1;
    wait_quiet(5000);
    check_registers();
    apb_write(REG_ERROR, 32'h2);
    expected_error = 0;

    // the 257th record of a strip is dropped, so the draw never completes
    pp_seg_enable = 1'b0;
    surplus = traffic.add_draw(STRIP, 300, 1, 500, 1'b0);
    wait_words(surplus);
    while (!traffic.d_accepted[surplus])
      @(posedge clk);
    for (int unsigned r = 0; r <= SEG_RECORDS; r++)
      inject_records.push_back({6'(surplus % window), 32'(r), 32'(traffic.random.roll(32'h1000_0000)),
                                r == SEG_RECORDS});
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
      inject_records.push_back({6'(surplus % window), 32'(r), 32'(traffic.random.roll(32'h1000_0000)),
                                r == SEG_RECORDS});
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
    #0.53;
    traffic_on = 1'b0;
    rst_n = 1'b0;
    #40;
    start_session();
    #0.2;
    rst_n = 1'b1;
    watch_ready_rise = 1'b1;
    wait_cycles(10);
    apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after the core reset");
    apb_expect(REG_DRAWS, 32'h0, 32'hFFFF_FFFF, "DRAWS after the core reset");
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
