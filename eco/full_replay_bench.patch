--- a/tb/crs_tb_pkg.sv
+++ b/tb/crs_tb_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_BIST_FAIL = 12'h00C;
   localparam logic [11:0] REG_STATUS = 12'h010;
   localparam logic [11:0] REG_ERROR = 12'h014;
+  localparam logic [11:0] REG_CONTROL = 12'h018;
   localparam logic [11:0] REG_DRAWS = 12'h020;
   localparam logic [11:0] REG_PRIMS = 12'h024;
   localparam logic [11:0] REG_REPLAYS = 12'h028;
@@ -184,6 +185,7 @@
     longint unsigned d_stamp [MAX_DRAWS];
     bit d_oversized [MAX_DRAWS];
     bit d_stale [MAX_DRAWS];
+    bit d_forced [MAX_DRAWS];
     bit d_replay [MAX_DRAWS];
     bit d_expanded [MAX_DRAWS];
     int unsigned d_survivors [MAX_DRAWS];
@@ -216,6 +218,9 @@
     int unsigned stale_pct;
     int unsigned reserved_pct;
 
+    // FULL_REPLAY as the draws added from now on will find it
+    bit full_replay;
+
     function bit draw_empty(int unsigned d);
       return d_prims[d] == 0 || d_insts[d] == 0;
     endfunction
@@ -270,7 +275,7 @@
       for (int unsigned w = 0; w < d_words[d]; w++)
         if ((mask_store[d_mask_start[d] + w] & ~valid_bits(d, w)) != 0)
           bench_fail($sformatf("bench made a verdict past prim_count in draw %0d", d));
-      d_replay[d] = d_stale[d] && !draw_empty(d);
+      d_replay[d] = (d_stale[d] || d_forced[d]) && !draw_empty(d);
       count = 0;
       d_first_v[d] = -1;
       d_last_v[d] = -1;
@@ -325,6 +330,7 @@
       d_words[d] = words;
       d_stamp[d] = markers_total;
       d_stale[d] = stale;
+      d_forced[d] = full_replay;
       d_ring_start[d] = ring_total;
       ring_total += words;
       d_phase[d] = 0;
@@ -568,6 +574,7 @@
     endfunction
 
     function void clear();
+      full_replay = 1'b0;
       draw_total = 0;
       mask_used = 0;
       records_used = 0;
--- a/tb/kembs_crs_tb.sv
+++ b/tb/kembs_crs_tb.sv
@@ -293,6 +293,10 @@
         fail($sformatf("tag credit for draw %0d, which the prepass has not started", k));
       if (!traffic.draw_complete(k))
         fail($sformatf("tag credit of draw %0d back before the draw was complete: %s", k, progress(k)));
+      // the draw's words, and so every older word, are back by its tag credit
+      if (words_returned < traffic.d_ring_start[k] + traffic.d_words[k])
+        fail($sformatf("tag credit of draw %0d back with %0d word credits returned, short of its last word at %0d",
+                       k, words_returned, traffic.d_ring_start[k] + traffic.d_words[k]));
       // every record taken for the draw, stored or dropped, comes back exactly once
       if (pp_credit_segs != traffic.d_seg_count[k] + traffic.d_extra_records[k])
         fail($sformatf("draw %0d returned %0d segment credits with its tag, expected %0d (%0d records stored, %0d dropped)",
--- a/tb/kembs_crs_tb_runs.svh
+++ b/tb/kembs_crs_tb_runs.svh
@@ -1006,6 +1006,98 @@
     fe_limit = 32'hFFFF_FFFF;
   endtask
 
+  // Waits until every descriptor offered so far is taken and has a free tag, plus 20 cycles for the way
+  // from the port into the window. A CONTROL write after this reaches none of them and every later draw.
+  task automatic settle_window();
+    int unsigned waited;
+    waited = 0;
+    while (fe_next < traffic.items.size() || traffic.draw_total - tags_returned > window) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 3000)
+        fail($sformatf("draws before the CONTROL write never settled: %0d of %0d taken, %0d tags back",
+                       fe_next, traffic.items.size(), tags_returned));
+    end
+    wait_cycles(20);
+  endtask
+
+  // FULL_REPLAY set with a long draw expanding and later draws waiting behind a held one, then cleared
+  // with the replaying draws still waiting
+  task automatic full_replay_in_flight();
+    int unsigned long_draw;
+    int unsigned held;
+    int unsigned first_forced;
+    int unsigned first_after;
+    int unsigned forced;
+    int unsigned waited;
+    set_traffic(10, 10, 10, 60, 16);
+    traffic.stale_pct = 20;
+    traffic.seg_length = 0;
+    long_draw = traffic.add_draw(LIST, 64, 300, 300, 1'b0);
+    for (int n = 0; n < 6; n++)
+      void'(traffic.add_random_draw());
+    held = traffic.add_draw(LIST, 16, 4, 200, 1'b0);
+    void'(traffic.add_draw(LIST, 12, 8, 0, 1'b0));
+    for (int n = 0; n < 3; n++)
+      void'(traffic.add_random_draw());
+    pp_held_draw = int'(held);
+    fe_limit = traffic.items.size();
+    waited = 0;
+    while (traffic.d_first_beat_cycle[long_draw] == 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 5000)
+        fail("long draw never started its output");
+    end
+    settle_window();
+
+    // set, with the other bits written as ones
+    apb_write(REG_CONTROL, 32'hFFFF_FFFF);
+    if (exp_draw != long_draw || exp_v < 0)
+      fail("bench: the long draw was not expanding when FULL_REPLAY landed");
+    apb_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after setting FULL_REPLAY");
+
+    // culled, partly culled, stale, empty, strip and fan draws all replay, the empty ones excepted
+    traffic.full_replay = 1'b1;
+    first_forced = traffic.draw_total;
+    void'(traffic.add_draw(LIST, 12, 20, 0, 1'b0));
+    void'(traffic.add_draw(STRIP, 40, 3, 0, 1'b0));
+    void'(traffic.add_draw(FAN, 7, 5, 100, 1'b0));
+    void'(traffic.add_draw(LIST, 0, 9, 0, 1'b0));
+    void'(traffic.add_draw(FAN, 33, 0, 0, 1'b0));
+    void'(traffic.add_draw(LIST, 100, 2, 500, 1'b1));
+    void'(traffic.add_draw(LIST, 64, 2, 1000, 1'b0));
+    for (int n = 0; n < 7; n++)
+      void'(traffic.add_random_draw());
+    fe_limit = traffic.items.size();
+    settle_window();
+    forced = 0;
+    for (int unsigned d = first_forced; d < traffic.draw_total; d++) begin
+      if (!traffic.d_replay[d] && !traffic.draw_empty(d))
+        fail($sformatf("bench did not mark draw %0d for replay", d));
+      forced += traffic.d_replay[d] && !traffic.d_stale[d];
+    end
+
+    // cleared while those draws wait behind the held one; they keep their replay
+    apb_write(REG_CONTROL, 32'h0);
+    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after clearing FULL_REPLAY");
+    traffic.full_replay = 1'b0;
+    first_after = traffic.draw_total;
+    void'(traffic.add_draw(LIST, 12, 20, 0, 1'b0));
+    void'(traffic.add_draw(STRIP, 40, 3, 0, 1'b0));
+    void'(traffic.add_draw(LIST, 100, 2, 300, 1'b1));
+    for (int n = 0; n < 9; n++)
+      void'(traffic.add_random_draw());
+    fe_limit = 32'hFFFF_FFFF;
+    pp_held_draw = -1;
+    wait_quiet(20000);
+    $display("FULL_REPLAY reached draws %0d to %0d, %0d of which replay by the bit alone; culling again from draw %0d",
+             first_forced, first_after - 1, forced, first_after);
+    check_registers();
+    traffic.stale_pct = 0;
+    set_traffic(0, 0, 0, 100, 4);
+  endtask
+
   task automatic run_errors();
     logic [31:0] value;
     logic [31:0] config_value;
@@ -1025,9 +1117,14 @@
     apb_expect(REG_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG after a write");
     apb_write(REG_DRAWS, 32'h1234);
     apb_expect(REG_DRAWS, 32'h0, 32'hFFFF_FFFF, "DRAWS after a write");
-    apb_access(1'b0, 12'h018, 32'h0, value, error);
+    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
+    apb_access(1'b0, 12'h01C, 32'h0, value, error);
     if (!error)
-      fail("read of unmapped 018 ended without PSLVERR");
+      fail("read of unmapped 01C ended without PSLVERR");
+    apb_access(1'b1, 12'h01C, 32'h1, value, error);
+    if (!error)
+      fail("write to unmapped 01C ended without PSLVERR");
+    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write to 01C");
     apb_access(1'b0, 12'hFFC, 32'h0, value, error);
     if (!error)
       fail("read of unmapped FFC ended without PSLVERR");
@@ -1108,6 +1205,8 @@
     apb_write(REG_ERROR, 32'h2);
     expected_error = 0;
 
+    full_replay_in_flight();
+
     // the 257th record of a strip is dropped, so the draw never completes
     pp_seg_enable = 1'b0;
     surplus = traffic.add_draw(STRIP, 300, 1, 500, 1'b0);
@@ -1147,6 +1246,8 @@
       @(posedge clk);
     wait_cycles(20);
     apb_expect(REG_ERROR, 32'h4, 32'hF, "ERROR after an oversized draw");
+    apb_write(REG_CONTROL, 32'h1);
+    apb_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL before the core reset");
     #0.53;
     traffic_on = 1'b0;
     rst_n = 1'b0;
@@ -1158,6 +1259,7 @@
     wait_cycles(10);
     apb_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after the core reset");
     apb_expect(REG_DRAWS, 32'h0, 32'hFFFF_FFFF, "DRAWS after the core reset");
+    apb_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the core reset");
     traffic.stale_pct = 10;
     for (int n = 0; n < 10; n++)
       void'(traffic.add_random_draw());
