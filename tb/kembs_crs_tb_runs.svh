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
    set_traffic(30, 20, 30, 60, 64);
    for (int n = 0; n < 90; n++) begin
      if (traffic.random.roll(100) < 15)
        traffic.add_markers(1 + traffic.random.roll(3));
      void'(traffic.add_random_draw());
    end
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
    held = traffic.add_draw(LIST, 40, 3, 300, 1'b1);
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
  endtask

  // a full ring: a slow, dense draw ahead of culled and replayed ones

  task automatic run_ring();
    int unsigned dense;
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
  endtask

  // dense pairs before a long culled stretch, and pairs of 2 and 6 survivors in turn

  task automatic run_pairs();
    int unsigned d;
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
      default: d = traffic.add_draw(FAN, 64, 1, 0, 1'b0);
    endcase
    if (order < 3)
      traffic.set_word(d, 0, traffic.mask_store[traffic.d_mask_start[d]] | 64'h1);
    else
      traffic.set_word(d, 0, 64'h0001_0000_0000_0000);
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
    while (traffic.d_first_beat_cycle[d] == 0) begin
      @(posedge clk);
      if (cycle > traffic.d_accept_cycle[d] + 500 && traffic.d_accepted[d])
        fail("latency draw never came out");
    end
    arrival = traffic.d_accept_cycle[d];
    if (traffic.d_last_word_cycle[d] > arrival)
      arrival = traffic.d_last_word_cycle[d];
    if (traffic.d_seg_count[d] > 0 && traffic.d_last_record_cycle[d] > arrival)
      arrival = traffic.d_last_record_cycle[d];
    latency = traffic.d_first_beat_cycle[d] - arrival;
    $display("latency, case %0d: %0d cycles", order, latency);
    pp_seg_enable = 1'b1;
    wait_quiet(2000);
  endtask

  task automatic run_segments();
    int unsigned lengths [4] = '{1, 2, 16, 0};
    longint unsigned latency;
    longint unsigned worst;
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

    // latency on an idle block: a port register, the write buffer, the bank write and the head
    // update come ahead of the nine edges, and af_valid is seen one cycle after it is loaded
    set_traffic(0, 0, 0, 100, 1);
    worst = 0;
    for (int unsigned order = 0; order < 4; order++) begin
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

  task automatic run_resets();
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

    // core reset, with APB accesses while it lasts
    #0.29;
    traffic_on = 1'b0;
    rst_n = 1'b0;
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

  task automatic run_memtest();
    logic [31:0] value;
    int unsigned polls;
    int unsigned held;
    watchdog_cycles = 30000;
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

  task automatic run_errors();
    logic [31:0] value;
    logic [31:0] config_value;
    bit error;
    int unsigned held;
    int unsigned target;
    int unsigned list_draw;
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
    pp_held_draw = int'(held);
    go();
    waited = 0;
    while (!(traffic.draw_complete(target) && traffic.d_accepted[list_draw])) begin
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
    expected_error[1] = 1'b1;
    wait_cycles(40);
    apb_expect(REG_ERROR, 32'hB, 32'hF, "ERROR after the surplus word and record");
    pp_held_draw = -1;
    wait_quiet(10000);
    check_registers();

    // write one to clear
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'hA, 32'hF, "ERROR after clearing bit 0");
    apb_write(REG_ERROR, 32'hA);
    apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing");
    expected_error = 0;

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
    check_registers();
  endtask
