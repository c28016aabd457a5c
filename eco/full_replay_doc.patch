--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -278,8 +278,9 @@
 is stamped with the epoch in force at its place in the draw stream. When any
 word of a draw carries an epoch other than the stamp, the draw replays in
 full: every primitive of every instance is sent, whatever its verdict bits.
-Empty draws never replay. A replaying draw still waits until all of its words
-have been written.
+``CONTROL`` bit 0 makes draws replay in full as well (see Full replay). Empty
+draws never replay. A replaying draw still waits until all of its words have
+been written.
 
 The draw port holds back a marker, with ``draw_ready`` low, while accepting it
 would put the epoch 255 or more ahead of the stamp of the oldest draw not yet
@@ -446,7 +447,8 @@
 domain and is reached through a request and acknowledge handshake. Reads and
 writes of an unmapped address, and any access to a core register while the core is in
 reset, end with ``apb_pslverr`` high and ``apb_prdata`` zero, and a write then
-has no effect. Writes to read-only registers are ignored without an error.
+has no effect. The unmapped addresses are 0x01C and 0x030 to 0xFFC. Writes to
+read-only registers are ignored without an error.
 
 .. list-table::
    :header-rows: 1
@@ -482,6 +484,11 @@
      - RW1C
      - sticky protocol errors: [0] surplus word, [1] surplus segment record,
        [2] oversized draw, [3] reserved topology
+   * - 0x018
+     - ``CONTROL``
+     - RW
+     - [0] ``FULL_REPLAY``, see Full replay. Bits 31:1 read 0 and ignore
+       writes
    * - 0x020
      - ``DRAWS``
      - RO
@@ -499,8 +506,8 @@
      - RO
      - cycles with ``af_valid`` high and ``af_ready`` low, wrapping
 
-All core registers clear on a core reset. ``ERROR`` bits clear when written
-with 1.
+All core registers clear on a core reset, ``CONTROL`` included. An APB reset
+alone leaves them as they are. ``ERROR`` bits clear when written with 1.
 
 .. list-table:: Macro numbers in ``BIST_FAIL``
    :header-rows: 1
@@ -514,6 +521,41 @@
    * - 18, 19
      - segment store, first primitive and index offset (``fakeram7_256x32``)
 
+Full replay
+-----------
+
+While ``FULL_REPLAY`` is 1, every draw that is not empty replays in full, as
+a draw with a word of another epoch does. Its verdict bits are not used for
+culling, so every primitive of every instance is sent. Its lanes carry
+``replay``, ``REPLAYS`` counts it, and its word, tag and segment credits
+return as those of any draw that replays in full (see Credits). Empty draws
+never replay and retire without sending anything, whatever the bit.
+
+The bit is read once for each draw, when the draw enters the window, that is
+when it takes its entry in the scoreboard. The block takes each draw's
+decision on ``FULL_REPLAY`` there and nowhere else. A write to ``CONTROL``
+therefore reaches exactly the draws that enter the window after the write has
+landed in the core register. A draw that entered before keeps the decision it
+took, whether it is still waiting for its words, being expanded or already
+retired. A draw that is being expanded when the write lands is not changed,
+and clearing the bit does not stop a draw that took it from replaying.
+
+The write lands in the core register before its APB access completes, and a
+draw enters the window only after the draw port has accepted its
+descriptor. Every draw accepted after the write completes is therefore
+reached. A draw accepted earlier is reached only if it had not yet entered the
+window when the write landed. Draws enter the window in API order, some
+cycles after the draw port accepts their descriptor, and never before the
+draw ``WINDOW`` places ahead has returned its tag credit. A front end that
+needs an exact boundary holds its draws back, waits until ``STATUS`` shows
+the block idle and then writes. The write then reaches exactly the draws
+accepted after it.
+
+The bit and the epoch rule are combined. A draw replays in full if
+``FULL_REPLAY`` was 1 when it entered the window, or if any of its words
+carries an epoch other than its stamp, or both. Clearing the bit leaves the
+epoch rule as it was. Either way the draw is counted once in ``REPLAYS``.
+
 Memory test
 -----------
 
@@ -620,3 +662,18 @@
        ``pp_credit_valid`` is low
    * - a retire and an expansion finishing in one cycle
      - both are returned, one beat after the other, in API order
+   * - a draw that enters the window in the cycle in which the core register
+       takes a ``CONTROL`` write
+     - the draw takes the bit as it was before the write; draws that enter
+       from the next cycle on take the new value
+   * - a ``CONTROL`` write while a draw is waiting for its words, being
+       expanded or retiring
+     - the draw keeps the decision it took when it entered the window
+   * - ``FULL_REPLAY`` at 1 for a draw whose words all carry its stamp
+     - the draw replays in full and counts once in ``REPLAYS``
+   * - ``FULL_REPLAY`` at 1 for an empty draw
+     - the draw retires without sending anything and is not counted in
+       ``REPLAYS``
+   * - a ``CONTROL`` write during a core reset
+     - ends with ``apb_pslverr`` and has no effect (see Resets); the bit is 0
+       after the reset
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -208,6 +208,10 @@
    * - ``retired_count[6:0]``, ``replay_pulse``
      - ``crs_scoreboard`` to ``crs_regs``
      - draws retired this cycle; a replaying draw was issued
+   * - ``full_replay``
+     - ``crs_regs`` to ``crs_scoreboard``
+     - ``CONTROL`` bit 0, ORed into the replay flag of the draw that fills
+       its entry in that cycle
    * - ``prims_sent[2:0]``, ``stall``
      - ``crs_output`` to ``crs_regs``
      - primitives in the beat accepted this cycle; ``af_valid`` high and
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -401,6 +401,20 @@
 takes one reconnects its data input and output in metal and leaves its
 clock and scan connections as they are.
 
+Release 1.4 makes the ``CONTROL`` register (Kembs-CRS interface, Full
+replay) from 16 of the spare cells, and leaves the layout otherwise as in
+release 1.3. The flop ``spare_g31_flop0`` holds ``FULL_REPLAY``. It stays in
+chain 0 at its place, but its data input now comes from logic, so pattern
+generation must take it as an ordinary register from this release on. The
+gates used are ``spare_g31`` NAND2, NOR2, INV (both of each), AOI21,
+OAI21, AOI22 and OAI22, ``spare_g03`` INV (both), NOR2 (one) and OAI21, and
+``spare_g11`` NAND2 (one). The other 599 spare cells, 81 of the flops among
+them, are free as before. The views of release 1.4 are kept in
+``views/eco``. They differ from release 1.3's in the minimum period of
+``apb_pclk``, which the new address decode lengthens (748 ps at SS against
+652, 374 ps at FF against 337), by under 2 ps in the release arcs of
+``rst_n``, and by a few hundredths of a femtofarad or picosecond elsewhere.
+
 Memory test access
 ------------------
 
