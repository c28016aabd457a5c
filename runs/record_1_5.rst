Four repairs and FULL_REPLAY in the RTL (record_1_5)
=====================================================

.. image:: record_1_5.png
   :width: 900

This layout is built from an RTL that differs from release 1.3's in five
ways. ``FULL_REPLAY`` (``CONTROL`` at 0x018), which release 1.4 made as a
metal-only ECO from spare cells, is now part of the RTL, the model, the bench
and the documents. Four faults found after release 1.3 are repaired: ports
that still took a transfer at the first edge of a core reset, the APB side's
unregistered view of the core reset, the short first beat of a draw in the
compress, and the segment walk's cold start at every instance and draw
boundary. The floorplan, pins, macro places and spare groups are those of
release 1.3, and the outline is the frozen one. The picture shows the routed
layout with the spare groups in pink.

It was run twice, each one command on a clean clone with an empty
``build/``, the clone beside the working checkout::

   make signoff SIGNOFF_FLAGS=--record THREADS=4     # record_1_5, on 71d83c8
   make signoff THREADS=4                            # signoff_1_5, on ca398f2

No run at the release bars has been made on it.

The faults, their causes and the repairs
----------------------------------------

Ports at the first edge of a core reset. Every handshake flop has a
synchronous reset from the core reset synchronizer, so the asynchronous
assertion of ``rst_n`` reached the ports only at the next edge, and at that
edge ``draw_ready``, ``pp_surv_ready``, ``pp_seg_ready``, ``af_valid`` and
``pp_credit_valid`` were still high. The five outputs are now ANDed with the
synchronizer's second stage, which falls with ``rst_n``. The first trial took
the scan-bypassed reset instead, and put ``test_mode`` (an input with 40% of
the period outside) in front of the five ports at 900 MHz in the flow's
constraints; the flow's setup fell to -160.7 ps at ``draw_ready``. Taking
the stage itself removed that path (+30.5 ps in the flow, +60.0 ps in the
sign-off's slack group on that layout).

The APB side's view of a core reset. ``core_in_reset`` came straight from
an asynchronously asserting synchronizer and entered the next-state logic of
38 flops, so an edge that met the assertion could resolve them differently,
and ``req`` could stay high in ``IDLE`` with the bus hung. The view is now
registered once, and only that register is read. An access to a core
register after a core reset now gets ``apb_pslverr`` until the third
``apb_pclk`` edge after the core leaves reset, one edge later than before,
and the ``errors`` run, which read ``ERROR`` 11 ns after ``rst_n`` rose,
now waits for that edge. The crossing entry of the core reset names its two
destination flops. The sign-off's crossing check does not follow a reset
through a flop's clear pin (reset-domain crossings are outside it), so it
passed the old netlist with the narrowed entry too: on a build of release
1.3's RTL it gave 13 of 13 with the same entry. The unit bench
``tests/unit/run_apb_reset.sh`` is the check that sees the fault.

The first beat of a draw. The compress window is the head pair and the
current half, and a draw started with an empty current half, so a draw whose
first pair held fewer than four survivors lost a beat. Now, at the edge that
ends a draw and whenever a cycle uses the whole window, the pair behind the
head goes whole into the current half (two pairs may leave the pair buffer
in one cycle), and while the output is held a draw's first pair is loaded
into an idle current half without emitting. A draw on an idle block still
starts on its first pair alone, so the latency does not change.

The segment walk. A draw of more than eight records slid its window and
restarted from record 0 at every instance, through the whole read pipeline,
and the next draw's fetch started cold. The walk now holds a draw of up to
eight records whole, keeps records 0 to 2 of a longer draw resident and
cycles five slots over records 3 and up; slots that the last instance has
passed take the next draw's first records. A slot keeps its record's last
primitive, so one beat can mix the end of one instance and the start of the
next. Nine records take 6 reads an instance after the first instead of 9,
which leaves the single-port store room for the record writes.

Bench figures before and after
------------------------------

Primitives a cycle from the first to the last beat of each case; "before"
is the RTL of release 1.3 with ``FULL_REPLAY`` (commit ``a454ddf``), "after"
the RTL of this run.

.. list-table::
   :header-rows: 1

   * - case (run)
     - before
     - after
   * - first pair 2, second 6, four-word draws (``pairs``)
     - 2.667
     - 3.938
   * - first pairs 0, 1, 3 with 8, 7, 5 (``pairs``)
     - 2.753, 2.667, 2.667
     - 4.000, 3.938, 3.938
   * - pairs 2, 6, 2, 6 (``pairs``)
     - 3.200
     - 3.969
   * - 64-word draws of pairs of 2 and 6 (``pairs``)
     - 3.879
     - 3.996
   * - nine records, 16 instances (``segments``)
     - 2.589
     - 3.976
   * - 16, 32, 64 records an instance (``segments``)
     - 3.066, 3.477, 3.720
     - 4.000, 4.000, 3.998
   * - single-instance draws of 8 and 16 eight-primitive records
       (``segments``)
     - 3.220, 3.580
     - 4.000, 4.000
   * - workload, sustained (``workload``)
     - 3.979
     - 3.979
   * - latency, bench bound 13 (``segments``)
     - 13
     - 13

The streamed-record figures of the interface specification come from a
scratch copy of the bench with three more ``segment_burst`` calls in the
``segments`` run, on this run's RTL, seeds 7 and 3: 64 single-instance strips
and fans of four four-primitive records streamed with ``af_ready`` high ran
at 2.016 a cycle, the same with two-primitive records at 1.012, and 32 such
draws with every input in before ``af_ready`` rose at 4.000. These cases are
not in the committed bench.

The reset cases fail before the repair and pass after it: ``resets`` found
all five outputs high at edge 1 of a core reset, and the unit bench found
``state``, ``req``, ``served``, ``apb_pready`` and ``apb_pslverr`` split by a
reset 10 ps either side of the edge that leaves ``PENDING``.

Layouts on the way
------------------

Each was built with ``make gds THREADS=4`` in the working build; the flow's
own timing (constraints/flow.sdc, which leaves ``test_mode`` free) after
the fill, and the sign-off's slack group where it was run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - flow setup, hold (ps)
   * - ``port_gate_bypass``
     - ``d2cb911``
     - ports gated by the scan-bypassed core reset; APB view registered
     - -160.7 (``test_mode`` to ``draw_ready``; TNS -921.0), +11.1
   * - ``port_gate_stage``
     - ``f98235a``
     - ports gated by the synchronizer's stage
     - +30.5, +10.9; sign-off slack and electrical: setup +60.0, hold +7.2,
       crossings 13 of 13
   * - ``compress_head``
     - ``ef44609``
     - first pair of the next draw loaded at a draw's end
     - +11.9, +10.8
   * - ``walk_resident``
     - ``23b3007``
     - segment walk with resident records
     - +23.7, +11.1
   * - ``compress_window``
     - ``0244ea1``
     - whole-window and stall loads in the compress (the RTL signed off)
     - +28.9, +11.0; global route overflow 4 tracks on 4 gcell edges, 0
       router violations

Sign-off
--------

``record_1_5`` (commit ``71d83c8``, ``--record``) ran 3,429 s and ended
SIGNOFF FAIL: every group passed or had nothing to judge except faults, where
``inverters_upsized`` and ``core_rows_cut`` are errors because their command,
``scripts/utilization.py``, already fails without them (57.35% against the
56.5% that it allows). The utilization check itself was listed as open
before the run. Those two faults were then added to ``signoff/pending``, the
recorded figures were committed (``ca398f2``), and ``signoff_1_5`` ran
``make signoff THREADS=4`` on a clean clone of that commit, with a longer
``segments`` case (mutant 99) added in between. Lines from its report::

   PASS  crossings    13 of 13 items passed, 544 s
   PASS  coverage     3 of 3 items passed, 699 s
   PASS  slack        96 of 96 items passed, 1080 s
   PASS  bench        16 of 16 items passed, 1293 s
   PASS  gatesim      24 of 24 items passed, 2177 s
   PASS  mutants      2 of 2 items passed, 2599 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  faults       10 of 12 items passed, 246 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF OPEN kembs_crs (not signed off): 30 passed; open: faults; not applicable: frozen, antenna, levels

Own checks of ``signoff_1_5``::

   pass  layout  341 s
   pass  scan_shift  50 s
   pass  comparator_reach  6 s
   pass  memory_test  4 s
   pass  memory_test_netlist  8 s
   pass  memory_leads  48 s
   pass  scan_enable  55 s
   pass  model_compare  1 s
   pass  reset_x  0 s
   pass  floorplan_rules  65 s
   pass  vt_mix  1 s
   OPEN  utilization  2 s (signoff/pending)
   OPEN  signoff  2617 s (signoff/pending)
   total 3198 s, open: utilization signoff, failed: none
   11 passed, 2 open, 0 failed

The final DEF of both runs is the same file, so the layout figures of the
two runs agree; the mutants group went from 17 to 18 of 20 in control with
the new case. Setup is +52.0 ps (SS, pair buffer head to its count) and hold
+8.5 ps (FF, mask bank 8 address), against +53.4 and +9.3 ps in release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - ``record_1_3`` (release 1.3)
     - ``signoff_1_5``
   * - cells at synthesis
     - 46,862
     - 49,752
   * - placed logic cells, spares aside
     - 56,324
     - 59,359
   * - utilization of the frozen core
     - 56.37%
     - 57.35% (open)
   * - setup, hold at sign-off
     - +53.4, +9.3 ps
     - +52.0, +8.5 ps
   * - hold buffers, at macro inputs (pins)
     - 1,610, 182 (92)
     - 2,463, 32 (16)
   * - scan chains
     - 856 and 857 flops
     - 880 and 881 flops
   * - SLVT share
     - 19.1%
     - 14.8%
   * - power at TT, workload run
     - 133.6 mW
     - 133.9 mW
   * - IR drop VDD, VSS
     - 1.88%, 2.72%
     - 1.91%, 2.15%

Not run, and open
-----------------

- No run at the release bars, so the release-only memory-lead fault was
  not planted.
- Utilization stays open (57.35% against 56.5%), and with it the two planted
  faults of the utilization check. No area recovery was tried on this RTL.
- The crossing check does not see fault 2 (it passed release 1.3's netlist
  with the narrowed entry); the unit bench covers it on the RTL only.
- Mutants 98 and 107 of the compress survive, changing only the rate.
