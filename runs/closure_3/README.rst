closure_3: route hold margin of 11 ps, after release 1.0
========================================================

.. image:: layout.png
   :width: 900

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
ce6dc64 with an empty ``build/``. It is the first whole sign-off after
release 1.0 (``runs/release_1_0.rst``) and is not a release run.

Change
------

The hold margin on the global routes and after the lead ECO goes from 8 to
11 ps (``flow/settings/route.tcl``, commit 46d4aff), and the timing models
in ``views/`` were rebuilt from that layout (commit ce6dc64; the LEF did
not change). In release 1.0 the worst hold end was a macro input where
sign-off reads the memory clock about 3 ps later than the flow, so the flow
met its 8 ps margin and sign-off read +5.5 ps. The trial
``trial_route_hold_margin_11`` (``runs/hold_to_margin``) had shown +7.6 ps
with this setting from the sign-off slack group alone; this run puts it
through the whole sign-off and the own checks. The RTL is that of 95713aa,
as in release 1.0.

Result
------

The layout took 338 s from synthesis to GDS and views, and equals the
trial's (69,867 placed cells, 56.34%). The sign-off command took 4,680 s at
four jobs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        96 of 96 items passed, 1752 s
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  routing      6 of 6 items passed, 2602 s
   PASS  gatesim      24 of 24 items passed, 3193 s
   PASS  drc          3 of 3 items passed, 3513 s
   PASS  mutants      2 of 2 items passed, 3812 s
   PASS  sdc          39 of 39 items passed, 4728 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 95 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

The other groups passed with the counts of release 1.0 (``doc/signoff.rst``).
The script's last lines::

   pass  utilization  4 s
   pass  signoff  4680 s
   total 5180 s, open: none, failed: none
   12 passed, 0 open, 0 failed

Every own check passed: scan shift and capture (16 chains of 851 and 852
flops), comparator reach (1,216 of 1,216 bits drive only their bypass), the
memory test on the RTL (21 of 21, 2,572 cycles) and on the routed netlist
(21 of 21), memory leads 63.1 to 74.7 ps, the model comparison (66 draws),
the reset check, the floorplan and scan rules, SLVT 13.8% and utilization
56.34%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``closure_2``, ``release_1_0``)
     - ``closure_3`` (ce6dc64)
   * - verdict
     - SIGNOFF PASS, at the release bars too
     - SIGNOFF PASS (not a release run)
   * - setup, hold (sign-off)
     - +32.4 ps, +5.5 ps
     - +32.8 ps, +7.6 ps
   * - worst hold end
     - mask bank 10 write data, FF
     - mask bank 11 address, FF
   * - hold buffers
     - 750
     - 994
   * - placed logic cells, cell area
     - 69,623, 10,563 um2
     - 69,867, 10,581 um2
   * - utilization
     - 56.30%
     - 56.34%
   * - memory clock leads at SS (open timer)
     - 62.5 to 75.0 ps
     - 63.1 to 74.7 ps
   * - power at TT, IR drop VDD and VSS
     - 134.5 mW, 1.88% and 1.97%
     - 134.5 mW, 1.88% and 1.97%
   * - port register skew, clock slew
     - 8.5 ps, 24.1 ps
     - 8.4 ps, 24.1 ps
   * - wire length
     - 600,192 um
     - 600,313 um
   * - DRC markers in unjudged stock rules
     - 54,177
     - 54,256

Hold is back at the +7.5 ps kept before the closure work, for 244 more hold
buffers and 0.04 points of utilization, still inside 56% within 0.5.

Not run
-------

No release run was made of this layout: a release run takes about two
hours, and release 1.0 stays the layout of 2ff6fcf. The faults group ran
the eight faults that are not release-only. What the sign-off leaves out or
estimates is as in ``doc/signoff.rst``.
