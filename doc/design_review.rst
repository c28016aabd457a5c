Kembs-CRS design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show, each with its failing case. DR-01 to
DR-14 are their findings. DR-15 to DR-18 come from a second reading of the
revised plan under the same rules. Every finding held, and the plan now
carries each fix. None of the tests and runs named below has been made yet,
so each is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With the ring full, draw A (words 0 to 2,047, half surviving) is
       still being read when draw B (words 2,048 to 4,095, fully culled)
       retires and returns its 2,048 words at once. The prepass places draw
       C on words 0 to 2,049 and overwrites words of A before A reads them.
       Draws that replay in full had no return point at all.
     - high
     - Word credits go back strictly in ring order, behind a release pointer
       that passes only words whose read data has landed. Skipped and
       replayed draws are released when the pointer reaches them.
     - Pipeline model, no word overwritten before its read (planned). Bench
       run with a slow dense draw followed by culled and replayed draws on a
       full ring, the prepass model writing as soon as credits allow
       (planned).
   * - DR-02
     - A zero pair passes in one cycle, so pair n+1 is requested before the
       compress has seen pair n. A pair of 128 survivors stays 32 cycles,
       and the pairs read ahead either stall the reads (culled skipping falls
       to 32 to 43 a cycle) or are lost after their credits went back.
     - high
     - A pair buffer between the crossbar and the compress, with reads
       issued only into free entries (six entries since DR-18).
     - Culled-skip figure of the workload run, and a bench run with dense
       pairs followed by a long culled stretch (planned).
   * - DR-03
     - ``draw_ready`` is still high from the cycle before the memory test
       start is seen. A descriptor taken then reaches the queue through a
       collar already in BIST and is overwritten by the march.
     - high
     - Drop every ready first, test for idle, and only then switch the
       collar select, or refuse (start sequence refined by DR-15).
     - Bench run that writes the start while draws and survivor words
       arrive, checking either a refused start with nothing lost or a test
       on an idle block (planned).
   * - DR-04
     - The queue macros are exactly 128 bits wide, so the epoch stamp has no
       room. Intake write, window fill read and expansion read on one port
       allow one draw every three cycles, 2.7 primitives a cycle for draws
       of eight survivors.
     - high
     - A side table in flops, written at intake, holds epoch, expected words
       and topology. Window fill never reads the macros, which leaves two
       accesses per draw. The small-draw limit is stated.
     - Bench run of back-to-back small draws with epoch markers between
       them, checking stamps and the stated rate (planned).
   * - DR-05
     - A 12-primitive draw of 300 instances used 300 words for 3,600
       verdicts, and a culled stretch of it skipped 24 primitives a cycle.
     - medium
     - Each instance takes a power-of-two stride up to 64 and a multiple of
       64 above. At least half of every stride is used, so culled skipping
       is at least 64 a cycle.
     - Bench draws of 1, 12, 33, 64 and 200 primitives with many instances,
       checked against the reference model (planned).
   * - DR-06
     - A compress working on one pair at a time takes max(1, ceil(n / 4))
       cycles for a pair of n survivors. With random survivors that gives
       3.91 a cycle at 50 percent, 3.82 at 25 and 3.58 at 10.
     - medium
     - The compress works on a window over the current and next pair and
       fills groups across pair and instance boundaries within a draw.
     - Workload ``prims_per_cycle`` at 10, 25 and 50 percent survivors, each
       at least 3.9 (planned).
   * - DR-07
     - A strip of two-triangle segments needs two records per four
       primitives and runs at two a cycle. A strip whose first survivor lies
       in segment 20 reaches the output near cycle 25.
     - medium
     - ``crs_seg_walk`` fetches records from the moment a strip or fan
       completes into an eight-record buffer. Both the rate limit and the
       latency condition are specified.
     - Bench strips and fans with segments of 1, 2 and 16 primitives,
       checked for order and offsets, and a latency measurement (planned).
   * - DR-08
     - A core reset of 12 ns. An APB write raised at 2 ns is carried out at
       17 ns, after the core leaves reset, and then answered with
       ``apb_pslverr`` at 20 ns. A reset pulse shorter than an APB clock
       could be missed.
     - medium
     - The core reset enters the APB domain through a synchronizer that
       asserts asynchronously, and after its reset the core acts on a
       request only once it has seen it low.
     - Bench runs with a core reset alone in mid-traffic and an APB write
       during it, and an access in the first cycle after each reset ends
       (planned).
   * - DR-09
     - Func and bist both held the collar select by case analysis, so its
       fan-out to 1,400 collar multiplexers across the die was timed only at
       10 ns in shift.
     - medium
     - Bist leaves the select free, so the switch is timed at 900 MHz.
     - Sign-off timing in bist mode (planned).
   * - DR-10
     - The BIST comparator tapped ``rd_out`` ahead of the bypass
       multiplexer, so in scan capture it saw an unknown macro output.
     - medium
     - The comparator sits after the bypass.
     - Scan shift simulation, and a structural check that every comparator
       input is reachable from a scan flop in test mode (planned).
   * - DR-11
     - The macros carry their supplies as M4 stripes inside their outlines,
       and the straps ran only over the logic and channels, leaving all 20
       macros unpowered.
     - medium
     - M5 straps cross every macro, join its M4 stripes and are stacked up
       to the M8 and M9 mesh.
     - Check for unconnected supplies after the floorplan, and the sign-off
       grid and IR checks (planned).
   * - DR-12
     - The scan connection from an ``apb_pclk`` flop through the lockup
       latch to a ``clk`` flop was timed in func and bist across
       asynchronous clocks, and failed.
     - low
     - A false path through the lockup latch in every mode but shift, with
       its reason.
     - Sign-off timing and exception checks in every mode (planned).
   * - DR-13
     - Markers take no queue entry, so 256 markers between a draw's culling
       and its stamp make the 8-bit epochs equal and skip a needed replay.
     - low
     - The intake holds back a marker that would put the epoch 255 ahead of
       the oldest unretired draw.
     - Message model property, and a bench run with a long marker burst
       (planned).
   * - DR-14
     - Hold at the macro inputs is positive only through the collar flop's
       clock-to-output, and clock derates take 6 to 10 ps of it.
     - low
     - The macro clock is 60 to 80 ps ahead of the collars, set at clock
       tree synthesis, and the margin is read at the fast corner.
     - Hold slack at FF in every mode in the first full pass (planned).
   * - DR-15
     - A memory test start during traffic hangs the block with every ready
       low. A marker is held back until draw A completes, while A's last
       survivor word is blocked by the dropped ``pp_surv_ready``. Or the
       queue is full and one more draw waits in the port register. Either
       way the port register never empties.
     - high
     - After dropping the readies, wait four cycles, then test for idle,
       counting an occupied port register or write buffer as busy, and
       refuse if the block is not idle.
     - Bench run of a memory test start under traffic (planned).
   * - DR-16
     - Twenty zero-instance draws retire while the prepass stalls and return
       tag credits that the prepass has not taken yet. Its tag counter wraps
       or saturates.
     - high
     - Every draw takes at least one mask word, and an empty draw sends one
       zero word. Completion then proves that the prepass started the draw.
       Empty draws never replay.
     - Bench run with empty draws while the prepass stalls, and the message
       model (planned).
   * - DR-17
     - Scan capture was timed in no mode. The memory bypass paths into
       capture flops, and the path from the APB request flop into the core
       synchronizer with a late clock tree, were left unchecked.
     - medium
     - A capture mode (``test_mode`` 1, ``test_scan_en`` 0, 10 ns clocks)
       timed for setup and hold. The scan description states that each
       capture pulses one clock domain.
     - Sign-off timing in capture mode (planned).
   * - DR-18
     - Four pair buffer entries cannot cover the read latency at full rate.
       Alternating pairs of 2 and 6 survivors give 3.2 primitives a cycle,
       and a registered crossbar would cut culled skipping to 102 a cycle.
     - medium
     - Six entries.
     - The alternating 2-and-6 pattern in the throughput runs, and the
       culled-skip figure (planned).
