// Self-checking top-level testbench of kembs_crs
`timescale 1ns/1ps

module kembs_crs_tb;
  import crs_tb_pkg::*;

  localparam int PHASES = 8;

  // ports
  logic clk;
  logic rst_n;
  logic draw_valid;
  logic draw_ready;
  logic [127:0] draw_data;
  logic pp_surv_valid;
  logic pp_surv_ready;
  logic [63:0] pp_surv_data;
  logic [5:0] pp_surv_tag;
  logic [11:0] pp_surv_offset;
  logic [7:0] pp_surv_epoch;
  logic pp_seg_valid;
  logic pp_seg_ready;
  logic [5:0] pp_seg_tag;
  logic [31:0] pp_seg_prim;
  logic [31:0] pp_seg_index;
  logic pp_seg_last;
  logic pp_credit_valid;
  logic [12:0] pp_credit_words;
  logic pp_credit_draw;
  logic [8:0] pp_credit_segs;
  logic af_valid;
  logic af_ready;
  logic [511:0] af_data;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic test_scan_en;
  logic [15:0] test_scan_in;
  logic [15:0] test_scan_out;

  kembs_crs dut (
    .clk(clk),
    .rst_n(rst_n),
    .draw_valid(draw_valid),
    .draw_ready(draw_ready),
    .draw_data(draw_data),
    .pp_surv_valid(pp_surv_valid),
    .pp_surv_ready(pp_surv_ready),
    .pp_surv_data(pp_surv_data),
    .pp_surv_tag(pp_surv_tag),
    .pp_surv_offset(pp_surv_offset),
    .pp_surv_epoch(pp_surv_epoch),
    .pp_seg_valid(pp_seg_valid),
    .pp_seg_ready(pp_seg_ready),
    .pp_seg_tag(pp_seg_tag),
    .pp_seg_prim(pp_seg_prim),
    .pp_seg_index(pp_seg_index),
    .pp_seg_last(pp_seg_last),
    .pp_credit_valid(pp_credit_valid),
    .pp_credit_words(pp_credit_words),
    .pp_credit_draw(pp_credit_draw),
    .pp_credit_segs(pp_credit_segs),
    .af_valid(af_valid),
    .af_ready(af_ready),
    .af_data(af_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
  );

  // run control
  string test_name;
  int unsigned seed;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 200000;
  bit traffic_on = 1'b0;
  int unsigned window = 48;
  crs_traffic traffic;
  crs_random front_random;
  crs_random prepass_random;
  crs_random sink_random;
  logic [3:0] expected_error;

  function automatic void fail(string message);
    bench_fail($sformatf("%s (test %s, seed %0d, cycle %0d, %0t)", message, test_name, seed, cycle, $time));
  endfunction

  // clocks
  real period_ns = 1.111;
  real clk_high_ns;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // APB clock at 100 MHz, phase chosen to fall between core edges
  initial begin
    apb_pclk = 1'b0;
    #3.7;
    forever #5 apb_pclk = ~apb_pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", cycle));

  // ---------------------------------------------------------------------------
  // front end

  bit fe_enable;
  int unsigned fe_gap_pct;
  int unsigned fe_limit;
  int unsigned fe_next;
  longint unsigned markers_accepted;
  longint unsigned last_marker_cycle;

  function automatic logic [127:0] item_bits(int unsigned index);
    int item;
    logic [126:0] junk;
    item = traffic.items[index];
    if (item < 0) begin
      junk[126:64] = 63'(front_random.word());
      junk[63:0] = front_random.word();
      return encode_marker(junk);
    end
    return encode_draw(traffic.d_topology[item], traffic.d_prims[item], traffic.d_insts[item],
                       traffic.d_first_inst[item], traffic.d_index_base[item], traffic.d_draw_id[item],
                       traffic.d_reserved[item]);
  endfunction

  always @(posedge clk) begin : front_end
    bit busy;
    int item;
    if (!rst_n || !traffic_on) begin
      draw_valid <= 1'b0;
    end else begin
      busy = draw_valid;
      if (draw_valid && draw_ready === 1'b1) begin
        item = traffic.items[fe_next];
        if (item < 0) begin
          markers_accepted++;
          last_marker_cycle = cycle;
        end else begin
          traffic.d_accepted[item] = 1'b1;
          traffic.d_accept_cycle[item] = cycle;
        end
        fe_next++;
        busy = 1'b0;
      end
      if (!busy) begin
        if (fe_enable && fe_next < traffic.items.size() && fe_next < fe_limit
            && front_random.roll(100) >= fe_gap_pct) begin
          draw_valid <= 1'b1;
          draw_data <= item_bits(fe_next);
        end else begin
          draw_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // prepass: credits, draw starts, survivor words and segment records

  bit pp_enable;
  int unsigned pp_start_limit;
  int unsigned pp_start_gap;
  int unsigned pp_start_wait;
  int pp_held_draw;
  int unsigned pp_window;
  int unsigned pp_gap_pct;
  int unsigned pp_seg_gap_pct;
  bit pp_seg_enable;
  int unsigned pp_started;
  longint unsigned words_spent;
  longint unsigned words_returned;
  int unsigned tags_returned;
  longint unsigned segs_spent;
  longint unsigned segs_returned;
  int unsigned release_draw;
  int pool [$];
  int pp_word;
  bit pp_word_injected;
  int pp_word_owner;
  int unsigned rec_draw;
  int unsigned rec_index;
  bit pp_record_injected;
  int pp_record_owner;
  logic [89:0] inject_words [$];
  int inject_word_owners [$];
  logic [70:0] inject_records [$];
  int inject_record_owners [$];
  longint unsigned credit_beats;
  int unsigned credit_largest;

  // Words and records sent out of turn, for the draw numbered owner, or for none when owner is -1.
  // A word with an owner stands for one of that draw's own words.
  function automatic void send_word(logic [89:0] word, int owner);
    inject_words.push_back(word);
    inject_word_owners.push_back(owner);
  endfunction

  function automatic void send_record(logic [70:0] record, int owner);
    inject_records.push_back(record);
    inject_record_owners.push_back(owner);
  endfunction

  task automatic present_word(int entry);
    int unsigned d;
    int unsigned w;
    int unsigned g;
    d = entry / RING_WORDS;
    w = entry % RING_WORDS;
    g = traffic.d_mask_start[d] + w;
    pp_surv_valid <= 1'b1;
    pp_surv_data <= traffic.mask_store[g];
    pp_surv_tag <= 6'(d % window);
    pp_surv_offset <= 12'(traffic.d_ring_start[d] + w);
    pp_surv_epoch <= traffic.word_epoch[g];
  endtask

  function automatic int pick_word();
    int candidates [$];
    int chosen;
    for (int j = 0; j < pool.size() && candidates.size() < pp_window; j++)
      if (pool[j] / RING_WORDS != pp_held_draw)
        candidates.push_back(j);
    if (candidates.size() == 0)
      return -1;
    chosen = candidates[prepass_random.roll(candidates.size())];
    return chosen;
  endfunction

  function automatic string progress(int unsigned d);
    return $sformatf("descriptor taken %0d, words sent %0d of %0d, records sent %0d of %0d", traffic.d_accepted[d],
                     traffic.d_words_sent[d], traffic.d_words[d], traffic.d_records_sent[d], traffic.d_seg_count[d]);
  endfunction

  function automatic void check_credit_beat();
    int unsigned k;
    if ($isunknown({pp_credit_words, pp_credit_draw, pp_credit_segs}))
      fail("credit beat with unknown fields");
    if (pp_credit_words > RING_WORDS || pp_credit_segs > SEG_RECORDS)
      fail($sformatf("credit beat out of range: %0d words, %0d records", pp_credit_words, pp_credit_segs));
    credit_beats++;
    if (pp_credit_words > credit_largest)
      credit_largest = pp_credit_words;

    words_returned += pp_credit_words;
    if (words_returned > words_spent)
      fail($sformatf("word credits back %0d, more than the %0d taken", words_returned, words_spent));
    while (release_draw < pp_started && traffic.d_ring_start[release_draw] < words_returned) begin
      if (!traffic.draw_complete(release_draw))
        fail($sformatf("word credits of draw %0d back before the draw was complete: %s", release_draw,
                       progress(release_draw)));
      if (traffic.d_ring_start[release_draw] + traffic.d_words[release_draw] > words_returned)
        break;
      release_draw++;
    end

    if (pp_credit_draw) begin
      k = tags_returned;
      if (k >= pp_started)
        fail($sformatf("tag credit for draw %0d, which the prepass has not started", k));
      if (!traffic.draw_complete(k))
        fail($sformatf("tag credit of draw %0d back before the draw was complete: %s", k, progress(k)));
      // the draw's words, and so every older word, are back by its tag credit
      if (words_returned < traffic.d_ring_start[k] + traffic.d_words[k])
        fail($sformatf("tag credit of draw %0d back with %0d word credits returned, short of its last word at %0d",
                       k, words_returned, traffic.d_ring_start[k] + traffic.d_words[k]));
      // every record taken for the draw, stored or dropped, comes back exactly once
      if (pp_credit_segs != traffic.d_seg_count[k] + traffic.d_extra_records[k])
        fail($sformatf("draw %0d returned %0d segment credits with its tag, expected %0d (%0d records stored, %0d dropped)",
                       k, pp_credit_segs, traffic.d_seg_count[k] + traffic.d_extra_records[k],
                       traffic.d_seg_count[k], traffic.d_extra_records[k]));
      tags_returned++;
    end else if (pp_credit_segs != 0) begin
      fail($sformatf("%0d segment credits without a tag", pp_credit_segs));
    end
    segs_returned += pp_credit_segs;
    if (segs_returned > segs_spent)
      fail("segment credits back beyond those taken");
  endfunction

  always @(posedge clk) begin : prepass
    bit busy;
    int chosen;
    int owner;
    int unsigned d;
    int unsigned g;
    logic [89:0] injected;
    logic [70:0] record;
    if (!rst_n || !traffic_on) begin
      pp_surv_valid <= 1'b0;
      pp_seg_valid <= 1'b0;
    end else begin
      // credits come first: none can belong to a transfer taken at this edge
      if (pp_credit_valid === 1'b1)
        check_credit_beat();

      // start the next draw once its tag and words are free; the prepass learns of a marker
      // only when the draw port has taken it, so it never culls under an epoch ahead of ours
      if (pp_start_wait > 0)
        pp_start_wait--;
      if (pp_enable && pp_start_wait == 0 && pp_started < traffic.draw_total && pp_started < pp_start_limit
          && !traffic.d_oversized[pp_started] && pp_started - tags_returned < window
          && markers_accepted >= traffic.d_stamp[pp_started]
          && RING_WORDS - (words_spent - words_returned) >= traffic.d_words[pp_started]) begin
        d = pp_started;
        words_spent += traffic.d_words[d];
        for (int unsigned w = 0; w < traffic.d_words[d]; w++)
          pool.push_back(int'(d * RING_WORDS + w));
        pp_started++;
        pp_start_wait = pp_start_gap;
      end

      // survivor words
      busy = pp_surv_valid;
      if (pp_surv_valid && pp_surv_ready === 1'b1) begin
        owner = pp_word_injected ? pp_word_owner : pp_word / RING_WORDS;
        if (owner >= 0) begin
          traffic.d_words_sent[owner]++;
          if (traffic.d_words_sent[owner] == traffic.d_words[owner])
            traffic.d_last_word_cycle[owner] = cycle;
        end
        busy = 1'b0;
      end
      if (!busy) begin
        pp_surv_valid <= 1'b0;
        if (inject_words.size() > 0) begin
          injected = inject_words.pop_front();
          pp_word_owner = inject_word_owners.pop_front();
          pp_word_injected = 1'b1;
          pp_surv_valid <= 1'b1;
          {pp_surv_tag, pp_surv_offset, pp_surv_epoch, pp_surv_data} <= injected;
        end else if (pool.size() > 0 && prepass_random.roll(100) >= pp_gap_pct) begin
          chosen = pick_word();
          if (chosen >= 0) begin
            pp_word = pool[chosen];
            pool.delete(chosen);
            pp_word_injected = 1'b0;
            present_word(pp_word);
          end
        end
      end

      // segment records, in API order, one credit each
      busy = pp_seg_valid;
      if (pp_seg_valid && pp_seg_ready === 1'b1) begin
        if (pp_record_injected) begin
          if (pp_record_owner >= 0)
            traffic.d_extra_records[pp_record_owner]++;
          segs_spent++;
        end else begin
          traffic.d_records_sent[rec_draw]++;
          if (traffic.d_records_sent[rec_draw] == traffic.d_seg_count[rec_draw]) begin
            traffic.d_last_record_cycle[rec_draw] = cycle;
            rec_draw++;
            rec_index = 0;
          end
        end
        busy = 1'b0;
      end
      while (rec_draw < pp_started && traffic.d_seg_count[rec_draw] == 0)
        rec_draw++;
      if (!busy) begin
        pp_seg_valid <= 1'b0;
        if (inject_records.size() > 0) begin
          record = inject_records.pop_front();
          pp_record_owner = inject_record_owners.pop_front();
          pp_record_injected = 1'b1;
          pp_seg_valid <= 1'b1;
          {pp_seg_tag, pp_seg_prim, pp_seg_index, pp_seg_last} <= record;
        end else if (pp_seg_enable && rec_draw < pp_started && segs_spent - segs_returned < SEG_RECORDS
                     && prepass_random.roll(100) >= pp_seg_gap_pct) begin
          g = traffic.d_seg_start[rec_draw] + rec_index;
          pp_record_injected = 1'b0;
          pp_seg_valid <= 1'b1;
          pp_seg_tag <= 6'(rec_draw % window);
          pp_seg_prim <= traffic.seg_prim_store[g];
          pp_seg_index <= traffic.seg_index_store[g];
          pp_seg_last <= rec_index == traffic.d_seg_count[rec_draw] - 1;
          segs_spent++;
          rec_index++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // attribute fetch: back-pressure and the primitive stream check

  int unsigned af_ready_pct;
  int unsigned af_hold_cycles;
  int af_full_after_draw;
  int unsigned exp_draw;
  longint exp_v;
  longint unsigned prims_seen;
  longint unsigned beats_seen;
  longint unsigned stalls_seen;
  longint unsigned replays_seen;
  bit af_waiting;
  logic [511:0] af_held;
  longint unsigned phase_first [PHASES];
  longint unsigned phase_last [PHASES];
  longint unsigned phase_prims [PHASES];
  int culled_draw;
  longint culled_v_before;
  longint culled_v_after;
  longint unsigned culled_cycle_before;
  longint unsigned last_beat_cycle;
  longint unsigned culled_cycle_after;

  function automatic string lane_text(logic [127:0] lane);
    return $sformatf("index %08h %08h %08h inst %04h valid %0d last %0d replay %0d id %03h top %0d",
                     lane[31:0], lane[63:32], lane[95:64], lane[111:96], lane[112], lane[113],
                     lane[114], lane[126:115], lane[127]);
  endfunction

  function automatic void check_beat(logic [511:0] beat);
    logic [127:0] lane;
    logic [127:0] expected;
    int unsigned d;
    int unsigned valid_lanes;
    bit ended;
    if ($isunknown(beat))
      fail("af_data has unknown bits in a beat");
    valid_lanes = 0;
    ended = 1'b0;
    for (int n = 0; n < 4; n++) begin
      lane = beat[128 * n +: 128];
      if (ended || !lane[112]) begin
        ended = 1'b1;
        if (lane != 0)
          fail($sformatf("lane %0d above the last valid lane is not zero: %s", n, lane_text(lane)));
        continue;
      end
      while (exp_draw < traffic.draw_total && !traffic.d_expanded[exp_draw])
        exp_draw++;
      if (exp_draw >= traffic.draw_total || !traffic.d_accepted[exp_draw])
        fail($sformatf("primitive that no draw owes: %s", lane_text(lane)));
      d = exp_draw;
      if (exp_v < 0)
        exp_v = traffic.d_first_v[d];
      expected = traffic.expected_lane(d, exp_v);
      if (lane != expected)
        fail($sformatf("draw %0d verdict %0d lane %0d\n  got      %s\n  expected %s", d, exp_v, n,
                       lane_text(lane), lane_text(expected)));
      if (exp_v == traffic.d_first_v[d])
        traffic.d_first_beat_cycle[d] = cycle;
      if (traffic.d_phase[d] != 0) begin
        if (phase_first[traffic.d_phase[d]] == 0)
          phase_first[traffic.d_phase[d]] = cycle;
        phase_last[traffic.d_phase[d]] = cycle;
        phase_prims[traffic.d_phase[d]]++;
      end
      if (int'(d) == culled_draw && exp_v == culled_v_before)
        culled_cycle_before = last_beat_cycle;
      if (int'(d) == culled_draw && exp_v == culled_v_after)
        culled_cycle_after = cycle;
      valid_lanes++;
      prims_seen++;
      if (exp_v == traffic.d_last_v[d]) begin
        replays_seen += traffic.d_replay[d];
        exp_draw++;
        exp_v = -1;
        ended = 1'b1;
        if (af_full_after_draw == int'(d))
          af_ready_pct = 100;
      end else begin
        exp_v = traffic.next_verdict(d, exp_v + 1);
      end
    end
    if (valid_lanes == 0)
      fail("beat without a valid lane");
    beats_seen++;
    last_beat_cycle = cycle;
  endfunction

  always @(posedge clk) begin : attribute_fetch
    if (!rst_n) begin
      af_ready <= 1'b0;
      af_waiting = 1'b0;
    end else begin
      if (af_waiting && (af_valid !== 1'b1 || af_data !== af_held))
        fail("af_valid fell or af_data changed before the beat was taken");
      if (af_valid === 1'b1 && af_ready) begin
        if (traffic_on)
          check_beat(af_data);
        else
          fail("beat while no traffic runs");
      end
      af_waiting = af_valid === 1'b1 && !af_ready;
      af_held = af_data;
      if (af_valid === 1'b1 && !af_ready)
        stalls_seen++;
      if (af_hold_cycles > 0) begin
        af_hold_cycles--;
        af_ready <= 1'b0;
      end else begin
        af_ready <= sink_random.roll(100) < af_ready_pct;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // port monitors

  int unsigned reset_edges;
  int unsigned since_reset;
  int unsigned ready_wait;
  bit watch_ready_rise;
  int unsigned held_run;
  int unsigned last_held_run;
  int unsigned draw_low_run;
  longint unsigned surv_waits = 0;
  bit reset_watch = 1'b0;
  bit reset_pulse = 1'b0;

  // a core reset that holds no clock edge is seen at the next edge
  always @(negedge rst_n)
    reset_pulse = 1'b1;

  always @(posedge clk) begin : monitors
    // Once armed, every edge inside a core reset, and the first edge after one, must find the
    // handshakes low, because a transfer would be taken at that edge.
    if (reset_watch && (!rst_n || reset_pulse)
        && (draw_ready !== 1'b0 || pp_surv_ready !== 1'b0 || pp_seg_ready !== 1'b0
            || af_valid !== 1'b0 || pp_credit_valid !== 1'b0))
      fail($sformatf("handshake high at edge %0d of a core reset (rst_n %b): readies %b%b%b, af_valid %b, credit %b",
                     reset_edges + 1, rst_n, draw_ready, pp_surv_ready, pp_seg_ready, af_valid, pp_credit_valid));

    if (!rst_n || reset_pulse) begin
      reset_pulse = 1'b0;
      reset_edges++;
      since_reset = 0;
      // the synchronizer and the first registered stage take two edges
      if (reset_edges >= 3 && (draw_ready !== 1'b0 || pp_surv_ready !== 1'b0 || pp_seg_ready !== 1'b0
                               || af_valid !== 1'b0 || pp_credit_valid !== 1'b0))
        fail("a port handshake is not low during the core reset");
    end else begin
      reset_edges = 0;
      since_reset++;
      if (since_reset > 4 && $isunknown({draw_ready, pp_surv_ready, pp_seg_ready, af_valid, pp_credit_valid}))
        fail("a control output is unknown after the reset");

      // readies rise within four cycles of the reset ending
      if (watch_ready_rise) begin
        if (draw_ready === 1'b1 && pp_surv_ready === 1'b1 && pp_seg_ready === 1'b1)
          watch_ready_rise = 1'b0;
        else if (since_reset > 5)
          fail("readies did not rise within four cycles of the core reset ending");
      end

      // all three readies held low for long can only be the memory test
      if (draw_ready === 1'b0 && pp_surv_ready === 1'b0 && pp_seg_ready === 1'b0) begin
        held_run++;
        if (held_run > 32 && (af_valid !== 1'b0 || pp_credit_valid !== 1'b0))
          fail("output or credit beat while the ports are held for the memory test");
      end else begin
        if (held_run > 0)
          last_held_run = held_run;
        held_run = 0;
      end

      if (pp_surv_valid && pp_surv_ready === 1'b0 && held_run == 0)
        surv_waits++;

      if (draw_ready === 1'b0) begin
        draw_low_run++;
      end else begin
        draw_low_run = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  longint unsigned apb_setups = 0;
  longint unsigned apb_setup_cycle = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int unsigned waited;
    @(posedge apb_pclk);
    apb_setups++;
    apb_setup_cycle = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        rdata = '0;
        error = 1'b1;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 200)
        fail($sformatf("APB access to %03h never completed", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({apb_pslverr, apb_prdata}) && !write)
      fail($sformatf("APB read of %03h returned unknown bits", address));
    if (error && !write && rdata != 0)
      fail($sformatf("APB read of %03h with PSLVERR returned %08h, not zero", address, rdata));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // no access completes during an APB reset; its flops clear at the first edge inside it
  int unsigned apb_reset_edges = 0;
  longint unsigned apb_edges = 0;

  always @(posedge apb_pclk)
    apb_edges++;

  always @(posedge apb_pclk) begin : apb_reset_monitor
    if (!apb_presetn) begin
      if (apb_reset_edges >= 1 && apb_pready !== 1'b0)
        fail("apb_pready is not low during the APB reset");
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  // every access runs in one process, so its handshake is built once
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;

  initial begin : apb_master
    forever begin
      wait (apb_request);
      apb_transfer(apb_request_write, apb_request_address, apb_request_data, apb_reply_data, apb_reply_error);
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_reply_data;
    error = apb_reply_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (error)
      fail($sformatf("APB read of %03h ended with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    bit error;
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused, error);
    if (error)
      fail($sformatf("APB write to %03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // test helpers

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(int unsigned count);
    repeat (count) @(posedge apb_pclk);
  endtask

  function automatic void start_session();
    traffic.clear();
    expected_error = 0;
    fe_next = 0;
    fe_limit = 32'hFFFF_FFFF;
    markers_accepted = 0;
    pp_started = 0;
    pp_start_limit = 32'hFFFF_FFFF;
    pp_start_wait = 0;
    pp_held_draw = -1;
    words_spent = 0;
    words_returned = 0;
    tags_returned = 0;
    segs_spent = 0;
    segs_returned = 0;
    release_draw = 0;
    pool.delete();
    inject_words.delete();
    inject_word_owners.delete();
    inject_records.delete();
    inject_record_owners.delete();
    rec_draw = 0;
    rec_index = 0;
    credit_beats = 0;
    exp_draw = 0;
    exp_v = -1;
    prims_seen = 0;
    beats_seen = 0;
    stalls_seen = 0;
    replays_seen = 0;
    culled_draw = -1;
    af_full_after_draw = -1;
    af_hold_cycles = 0;
    credit_largest = 0;
    for (int n = 0; n < PHASES; n++) begin
      phase_first[n] = 0;
      phase_last[n] = 0;
      phase_prims[n] = 0;
    end
  endfunction

  function automatic void set_traffic(int unsigned fe_gap, int unsigned pp_gap, int unsigned seg_gap,
                                      int unsigned ready_pct, int unsigned word_window);
    fe_gap_pct = fe_gap;
    pp_gap_pct = pp_gap;
    pp_seg_gap_pct = seg_gap;
    af_ready_pct = ready_pct;
    pp_window = word_window;
  endfunction

  function automatic void go();
    fe_enable = 1'b1;
    pp_enable = 1'b1;
    pp_seg_enable = 1'b1;
    traffic_on = 1'b1;
  endfunction

  function automatic bit output_owed();
    int unsigned d;
    d = exp_draw;
    while (d < traffic.draw_total && !traffic.d_expanded[d])
      d++;
    return d < traffic.draw_total;
  endfunction

  function automatic bit traffic_done();
    int unsigned owed;
    owed = 0;
    for (int unsigned d = 0; d < traffic.draw_total; d++)
      if (!traffic.d_oversized[d])
        owed++;
    return fe_next == traffic.items.size() && pp_started == owed && pool.size() == 0
           && !output_owed() && tags_returned == owed
           && words_returned == words_spent && segs_returned == segs_spent
           && !pp_surv_valid && !pp_seg_valid;
  endfunction

  task automatic wait_quiet(int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not finish: items %0d/%0d, started %0d/%0d, pool %0d, output draw %0d, tags back %0d, words %0d/%0d, records %0d/%0d",
                       fe_next, traffic.items.size(), pp_started, traffic.draw_total, pool.size(), exp_draw,
                       tags_returned, words_returned, words_spent, segs_returned, segs_spent));
    end
    while (exp_draw < traffic.draw_total && !traffic.d_expanded[exp_draw])
      exp_draw++;
    // nothing more may come out
    repeat (20) begin
      @(posedge clk);
      if (af_valid === 1'b1)
        fail("beat after every draw was delivered");
    end
  endtask

  // counters and status once the block is quiet
  task automatic check_registers();
    logic [31:0] value;
    if (replays_seen != traffic.replays_owed())
      fail("bench lost count of replayed draws");
    apb_expect(REG_DRAWS, 32'(tags_returned), 32'hFFFF_FFFF, "DRAWS");
    apb_expect(REG_PRIMS, 32'(prims_seen), 32'hFFFF_FFFF, "PRIMS");
    apb_expect(REG_REPLAYS, 32'(replays_seen), 32'hFFFF_FFFF, "REPLAYS");
    apb_expect(REG_STALLS, 32'(stalls_seen), 32'hFFFF_FFFF, "STALLS");
    apb_expect(REG_ERROR, {28'h0, expected_error}, 32'h0000_000F, "ERROR");
    apb_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[15:8] !== 8'(markers_accepted)
        || value[22:16] !== 7'd0)
      fail($sformatf("STATUS reads %08h when quiet, expected idle, epoch %02h and an empty window", value,
                     8'(markers_accepted)));
  endtask

  task automatic read_config();
    logic [31:0] value;
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_read(REG_CONFIG, value);
    if (value[15:8] != 8'h80 || value[6:0] < 32 || value[6:0] > 64)
      fail($sformatf("CONFIG reads %08h", value));
    window = value[6:0];
  endtask

  task automatic pass();
    $display("draws %0d, primitives %0d in %0d beats, replays %0d, stall cycles %0d, credit beats %0d",
             traffic.draw_total, prims_seen, beats_seen, replays_seen, stalls_seen, credit_beats);
    $display("FIGURE cycles %0d", cycle);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic real phase_rate(int unsigned phase);
    if (phase_prims[phase] == 0)
      return 0.0;
    return real'(phase_prims[phase]) / real'(phase_last[phase] - phase_first[phase] + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // runs

  `include "kembs_crs_tb_runs.svh"

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    draw_valid = 1'b0;
    draw_data = '0;
    pp_surv_valid = 1'b0;
    pp_surv_data = '0;
    pp_surv_tag = '0;
    pp_surv_offset = '0;
    pp_surv_epoch = '0;
    pp_seg_valid = 1'b0;
    pp_seg_tag = '0;
    pp_seg_prim = '0;
    pp_seg_index = '0;
    pp_seg_last = 1'b0;
    af_ready = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    watch_ready_rise = 1'b0;
    reset_edges = 0;
    since_reset = 0;
    held_run = 0;
    draw_low_run = 0;
    pp_word_injected = 1'b0;
    pp_record_injected = 1'b0;
    fe_enable = 1'b0;
    pp_enable = 1'b0;
    pp_seg_enable = 1'b0;
    pp_start_gap = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    traffic = new(seed);
    front_random = new(seed, 2);
    prepass_random = new(seed, 3);
    sink_random = new(seed, 4);
    start_session();
    set_traffic(0, 0, 0, 100, 1);
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    #23.3;
    apb_presetn = 1'b1;
    #1.9;
    rst_n = 1'b1;
    wait_cycles(8);
    read_config();

    case (test_name)
      "mixed": run_mixed();
      "strides": run_strides();
      "epochs": run_epochs();
      "ring": run_ring();
      "pairs": run_pairs();
      "small": run_small();
      "segments": run_segments();
      "resets": run_resets();
      "memtest": run_memtest();
      "empty": run_empty();
      "errors": run_errors();
      "workload": run_workload();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    pass();
  end

endmodule
