Release 1.0
===========

.. image:: release_1_0.png
   :width: 900

Release 1.0 is the layout built by commit 2ff6fcf, signed off in two runs,
each one command on a clean clone with an empty ``build/``. The first,
``closure_2``, is ``make signoff`` with ``--record`` on 2ff6fcf. The second,
``release_1_0``, is ``make signoff`` at the release bars on 82ef476, after
the recorded figures were committed, since a run with ``--record`` cannot
also be a release run. It rebuilt the layout from synthesis, so the release
bars judge a build of their own, and ran the own checks again::

   make signoff SIGNOFF_FLAGS=--record     # closure_2, on 2ff6fcf
   make signoff SIGNOFF_FLAGS=--release    # release_1_0, on 82ef476

The commits between the two change documents, run records and one comment
in the route settings, nothing that the build reads. Both clones lay beside
the working checkout, so the lock check compared the locked limits in both.

A first release run, the sign-off command alone at the release bars on the
build of ``closure_2`` (commit a7a8f98), was cut off by a machine shutdown
after its mutants group had passed and while its last groups ran. It gave
no verdict and counts for nothing; ``release_1_0`` replaced it on the new
machine.

The repository keeps no tags, so the release is named by its commit and
this record rather than by a tag.

Changes since the closure run
-----------------------------

The RTL is that of the closure run (95713aa). The hold repair after the
clock tree and on the global routes now stops at its margin, the lead ECO
stage repairs hold on the extracted routes after a trim, and the margin on
the routes is 8 ps (DR-28, ``runs/hold_to_margin``). The timing models in
``views/`` were rebuilt from that layout. The layout of the clean clone is
identical byte for byte to that of the trial ``trial_hold_to_margin_b``.

closure_2: make signoff
-----------------------

The layout took 527 s from synthesis to GDS and views. The whole sign-off
took 6,958 s at four jobs, beside the own checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  placement    4 of 4 items passed, 442 s
   PASS  slack        96 of 96 items passed, 2567 s
   PASS  routing      6 of 6 items passed, 3631 s
   PASS  gatesim      24 of 24 items passed, 4068 s
   PASS  drc          3 of 3 items passed, 5128 s
   PASS  mutants      2 of 2 items passed, 5412 s
   PASS  sdc          39 of 39 items passed, 7029 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 136 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

and the script's last lines::

   pass  utilization  6 s
   pass  signoff  6958 s
   total 7714 s, open: none, failed: none
   12 passed, 0 open, 0 failed

Every own check passed: scan shift and capture (16 chains of 851 and 852
flops), comparator reach (each of the 1,216 macro read bits drives only its
bypass cell), the memory test on the RTL (21 of 21, 2,572 cycles) and on the
routed netlist (21 of 21, 2,657 cycles), memory leads (62.5 to 75.0 ps), the
model comparison (66 draws), the four-state reset check, the floorplan and
scan rules, the Vt mix (SLVT 13.8%) and the utilization (56.30%).
``signoff/pending`` was empty.

release_1_0: the release bars
-----------------------------

The layout took 385 s from synthesis to GDS and views on this machine. It
is the layout of ``closure_2``: 69,623 placed cells at 56.30%, the same
slack, leads and figures, and a layout picture equal byte for byte to the
one above, which was drawn from the first build. The sign-off command took
5,959 s at four jobs::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        96 of 96 items passed, 2141 s
   PASS  routing      6 of 6 items passed, 2742 s
   PASS  gatesim      24 of 24 items passed, 2946 s
   PASS  drc          3 of 3 items passed, 3671 s
   PASS  mutants      2 of 2 items passed, 3944 s
   PASS  sdc          39 of 39 items passed, 5788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 306 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

(the other 20 groups passed with the counts of ``doc/signoff.rst``), and
the report says ``"release": true`` with nothing in its not-run list. The
record group found every figure equal to ``runs/signoff.csv``: setup
+32.4 ps, hold +5.5 ps, cell area 10,563 um2, wire 600,192 um, power
134.5 mW, IR drop 1.97%. The faults group ran the release-only fault (a
memory lead moved out of its window) as well as the other eight. The
script's last lines::

   pass  utilization  2 s
   pass  signoff  5959 s
   total 6502 s, open: none, failed: none
   12 passed, 0 open, 0 failed

The own checks gave the results of ``closure_2`` again (scan 16 chains of
851 and 852 flops, comparator reach 1,216 of 1,216 bits, memory test 21 of
21 on the RTL and on the routed netlist in 2,657 cycles, leads 62.5 to
75.0 ps, model comparison, reset, floorplan, SLVT 13.8%, utilization
56.30%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure`` (95713aa)
     - ``closure_2`` (2ff6fcf)
   * - verdict
     - SIGNOFF FAIL (faults), then OPEN (utilization)
     - SIGNOFF PASS, every own check passing
   * - utilization
     - 56.72%
     - 56.30%
   * - hold buffers
     - 2,676
     - 750
   * - placed logic cells, cell area
     - 71,566, 10,738 um2
     - 69,623, 10,563 um2
   * - setup, hold (sign-off)
     - +35.4 ps, +7.7 ps
     - +32.4 ps, +5.5 ps
   * - setup, hold (flow, extracted)
     - +25.9 ps, +8.1 ps
     - +23.5 ps, +8.2 ps
   * - memory clock leads at SS (open timer)
     - 62.3 to 75.7 ps
     - 62.5 to 75.0 ps
   * - power at TT, IR drop VDD and VSS
     - 134.6 mW, 1.88% and 1.98%
     - 134.5 mW, 1.88% and 1.97%
   * - wire length
     - 602,155 um
     - 600,192 um

The hold slack went from +7.7 to +5.5 ps. The closure run's margin rested
on the buffers that the repair padded ends with, which were the area over
the utilization target. The worst end is now a write-data pin of mask bank
10, whose lead the lead ECO trimmed; sign-off reads its memory clock 2.4 ps
later than the flow does. A route margin of 11 ps gave +7.6 ps at 56.34%
in a trial, which came in after this run had started
(``runs/hold_to_margin``). It is not in release 1.0, since a changed
layout needs a recorded run and a release run of its own. Setup lost 3 ps in the legalization around the
fewer hold buffers; the worst path is still the draw intake's adder.

Not run, and estimates
----------------------

What the sign-off itself leaves out or estimates is in
``doc/signoff.rst``. The faults group ran every fault, the release-only
memory-lead fault in ``release_1_0`` only. The macros have typical views
only, so paths through them, power and IR drop are estimates.
