--- a/rtl/crs_apb.sv
+++ b/rtl/crs_apb.sv
@@ -101,7 +101,7 @@
 
   always_comb begin
     case (word_q)
-      10'd1, 10'd2, 10'd3, 10'd4, 10'd5, 10'd8, 10'd9, 10'd10, 10'd11:
+      10'd1, 10'd2, 10'd3, 10'd4, 10'd5, 10'd6, 10'd8, 10'd9, 10'd10, 10'd11:
         is_core = 1'b1;
       default:
         is_core = 1'b0;
--- a/rtl/crs_regs.sv
+++ b/rtl/crs_regs.sv
@@ -1,8 +1,8 @@
 // Core side of the register port: it answers the handshake from crs_apb and
-// keeps the counters, the sticky error bits and the memory-test control. A
-// start holds the ports, waits four cycles for accepted transfers to land,
-// then runs the test if the block is idle and refuses it otherwise. After a
-// reset a request is served only once it has been seen low.
+// keeps the counters, the sticky error bits, CONTROL and the memory-test
+// control. A start holds the ports, waits four cycles for accepted transfers
+// to land, then runs the test if the block is idle and refuses it otherwise.
+// After a reset a request is served only once it has been seen low.
 module crs_regs #(
   parameter int WINDOW = 48
 ) (
@@ -17,6 +17,8 @@
   output logic [31:0] ack_rdata,
   output logic        ack_error,
 
+  output logic        full_replay,
+
   output logic        hold_ports,
   input  logic        intake_idle,
   input  logic        expansion_idle,
@@ -39,6 +41,7 @@
   localparam logic [3:0] BIST_FAIL_ADDR = 4'h3;
   localparam logic [3:0] STATUS_ADDR = 4'h4;
   localparam logic [3:0] ERROR_ADDR = 4'h5;
+  localparam logic [3:0] CONTROL_ADDR = 4'h6;
   localparam logic [3:0] DRAWS_ADDR = 4'h8;
   localparam logic [3:0] PRIMS_ADDR = 4'h9;
   localparam logic [3:0] REPLAYS_ADDR = 4'hA;
@@ -57,6 +60,7 @@
   logic        block_idle;
   logic        start_write;
   logic        error_write;
+  logic        control_write;
   logic [31:0] read_value;
   logic        read_error;
   test_state_t test_state;
@@ -109,6 +113,7 @@
       BIST_FAIL_ADDR: read_value = {12'd0, bist_fail};
       STATUS_ADDR:    read_value = {9'd0, window_count, epoch, 6'd0, hold_ports, block_idle};
       ERROR_ADDR:     read_value = {28'd0, errors};
+      CONTROL_ADDR:   read_value = {31'd0, full_replay};
       DRAWS_ADDR:     read_value = draws;
       PRIMS_ADDR:     read_value = prims;
       REPLAYS_ADDR:   read_value = replays;
@@ -136,6 +141,16 @@
       errors <= errors | error_pulse;
   end
 
+  // Control
+  assign control_write = write_access && req_addr == CONTROL_ADDR;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      full_replay <= 1'b0;
+    else if (control_write)
+      full_replay <= req_wdata[0];
+  end
+
   // Counters
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/crs_scoreboard.sv
+++ b/rtl/crs_scoreboard.sv
@@ -24,6 +24,7 @@
   input  logic [7:0]        fill_stamp,
   input  logic              fill_segmented,
   input  logic              fill_empty,
+  input  logic              full_replay,
   output logic [WINDOW-1:0] entry_open,
 
   // survivor words written into the ring
@@ -250,6 +251,7 @@
   logic [13:0] fill_entry_owed;
   logic        word_differs;
   logic        fill_differs;
+  logic        fill_replay;
   logic        fill_same_entry;
   logic [13:0] fill_owed;
   logic        fill_full;
@@ -280,6 +282,10 @@
   assign fill_differs    = fill_entry_have ? fill_stamp != fill_entry_epoch
                                            : fill_same_entry && word_epoch != fill_stamp;
 
+  // Full replay from CONTROL joins the replay flag at the fill, which every draw passes once, so retire
+  // selection, the issue and the credit walk all read one decision.
+  assign fill_replay     = fill_differs | full_replay;
+
   // Words that came before the descriptor are already off the count.
   assign fill_owed = 14'(fill_words) + fill_entry_owed - 14'(fill_same_entry);
   assign fill_full = fill_owed[13] || fill_owed == '0;
@@ -328,7 +334,7 @@
     assign empty_next     = fill_hit ? fill_empty : empty[i];
     assign nonzero_next   = nonzero[i] | (word_hit & word_nonzero);
     assign segs_done_next = segs_done[i] | (seg_hit & seg_last);
-    assign mismatch_next  = mismatch[i] | (word_hit & word_differs) | (fill_hit & fill_differs);
+    assign mismatch_next  = mismatch[i] | (word_hit & word_differs) | (fill_hit & fill_replay);
 
     // A count past zero is a protocol error, and the draw still completes.
     assign full_next     = fill_hit ? fill_full : (word_hit ? owed_none[i] | owed_one[i] : owed_none[i]);
--- a/rtl/kembs_crs.sv
+++ b/rtl/kembs_crs.sv
@@ -400,6 +400,7 @@
   logic [12:0] walk_words;
   logic [8:0]  walk_segs;
   logic        window_empty;
+  logic        full_replay;
 
   crs_scoreboard #(
     .WINDOW (WINDOW)
@@ -414,6 +415,7 @@
     .fill_stamp        (fill_stamp),
     .fill_segmented    (fill_segmented),
     .fill_empty        (fill_empty),
+    .full_replay       (full_replay),
     .entry_open        (entry_open),
     .word_valid        (word_valid),
     .word_tag          (word_tag),
@@ -742,6 +744,7 @@
     .ack            (ack),
     .ack_rdata      (ack_rdata),
     .ack_error      (ack_error),
+    .full_replay    (full_replay),
     .hold_ports     (hold_ports),
     .intake_idle    (intake_idle),
     .expansion_idle (expansion_idle),
