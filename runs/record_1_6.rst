Clock gate sizes and the utilization bar (record_1_6, release_1_6)
===================================================================

.. image:: record_1_6.png
   :width: 900

The RTL, floorplan, pins, macro places and spare groups are those of
``record_1_5``: ``FULL_REPLAY`` and the four repairs of DR-50 to DR-53 in
the RTL, in release 1.3's floorplan and the frozen outline. That layout
signed off as OPEN, on the project's own utilization bar alone (57.35% of
the frozen core against at most 56.5%). One flow setting changed, and the
layout was built again. The picture shows the routed layout with the spare
groups in pink.

It was run twice, each one command on a clean clone with an empty
``build/``::

   make signoff SIGNOFF_FLAGS=--record THREADS=4     # record_1_6, on 072ddc8
   make signoff SIGNOFF_FLAGS=--release THREADS=4    # release_1_6, on d288b0e

``record_1_6`` ran in a clone outside the working checkout's folder, where
the sign-off command found no locked limits to compare, so its lock group
reads N/A; ``release_1_6`` ran in a clone beside the working checkout.

Cause
-----

The cell account of ``signoff_1_5``'s layout (``make cell-account``) put
the 1,803 clock gates at 1,262.8 um2 routed against 473.2 um2 at
synthesis. Every gate had left placement as ``ICGx1_ASAP7_75t_L`` (0.26
um2) and left the clock tree step as ``ICGx8DC_ASAP7_75t_SL`` (one as
``ICGx6p67DC``), 0.70 um2: the tree builder sizes the cells of the tree by
their load, the clock gates among them, and picked the double-clocked
sizes, which take 2.2 times the area of ``ICGx5`` (0.32 um2). The flow's
log shows the step: utilization 54.6% after timing repair, 56.9% after the
tree was built. A gate drives about eight registers (14,013 registers,
1,803 gates); with the smaller sizes the clock slew at the registers stays
within its limit (39.7 ps at TT against 60, below). The 790 um2 of gate growth is more than twice the 350 um2 by which the
layout missed the bar.

Change
------

``flow/settings/common.tcl`` adds ``ICGx*DC_ASAP7*`` to the cells that no
layout step may use (commit ``a08f0f9``). The tree builder then gives the
gates ``ICGx2`` (174), ``ICGx3`` (1,130), ``ICGx4`` (477) and ``ICGx5``
(22), all SLVT, 530.8 um2 in all. Nothing else in the flow, the
constraints or the RTL changed. The planted sign-off fault
``inverters_upsized`` swapped every ``INVx1_ASAP7_75t_R`` for ``INVx5``,
which on the new layout reads 56.07%, under the bar, so it no longer
showed; it now swaps them for ``INVx11`` (57.16%, ``FAIL utilization``,
tried by hand on this layout's DEF before the runs; commit ``d4ee243``).
The three rows of ``signoff/pending`` were removed with it, and the nine
timing models in ``views/`` were rebuilt (``072ddc8``).

Layout on the way
-----------------

``clock_gate_sizes`` was built with ``make gds THREADS=4`` in a working
build from the change alone (2 min 54 s), then ``make views`` and
``signoff run signoff/kembs_crs.toml --only slack,electrical``:

- after the tree: utilization 55.5% (was 57.4%), 19 and 628 hold buffers
  from the two hold repairs of that step (was 33 and 1,960), 493 endpoints
  short of hold before the second (was 1,809); setup +0.9 ps, hold +10.0 ps
  in the flow's own timing (was +21.6 and +10.0);
- global route: overflow of 3 tracks on 3 gcell edges, all with free
  tracks; detailed route: 0 violations;
- after the fill: flow setup +22.6 ps, hold +10.6 ps; utilization 55.34%;
- sign-off slack and electrical: 96 of 96 and 25 of 25, setup +31.7 ps,
  hold +9.6 ps.

Its final DEF and the nine timing models equal those of ``record_1_6``.

Sign-off
--------

``record_1_6`` (commit ``072ddc8``, ``--record``) ran 3,629 s and ended
SIGNOFF PASS, with 29 groups passing, lock, frozen, antenna and levels not
applicable and the record group writing 35 figures. Lines from its
report::

   PASS  rebuilt      10 of 10 items passed, 9 s
   PASS  crossings    13 of 13 items passed, 411 s
   PASS  slack        96 of 96 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 2625 s
   PASS  clocks       32 of 32 items passed, 2796 s
   PASS  mutants      2 of 2 items passed, 3037 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 303 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 29 passed; not applicable: lock, frozen, antenna, levels, record

Own checks of ``record_1_6``::

   pass  layout  274 s
   pass  scan_shift  51 s
   pass  comparator_reach  7 s
   pass  memory_test  5 s
   pass  memory_test_netlist  11 s
   pass  memory_leads  51 s
   pass  scan_enable  52 s
   pass  model_compare  0 s
   pass  reset_x  0 s
   pass  floorplan_rules  65 s
   pass  vt_mix  1 s
   pass  utilization  2 s
   pass  signoff  3110 s
   total 3629 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The recorded figures were committed (``d288b0e``), and ``release_1_6`` ran
``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on a clean clone of that
commit beside the working checkout. It ran 3,271 s and ended SIGNOFF PASS
at the release bars. Lines from its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  crossings    13 of 13 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 1087 s
   PASS  bench        16 of 16 items passed, 1210 s
   PASS  slack        96 of 96 items passed, 1215 s
   PASS  gatesim      24 of 24 items passed, 2063 s
   PASS  clocks       32 of 32 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2692 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 273 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

Own checks of ``release_1_6``::

   pass  layout  291 s
   pass  scan_shift  48 s
   pass  comparator_reach  6 s
   pass  memory_test  5 s
   pass  memory_test_netlist  11 s
   pass  memory_leads  51 s
   pass  scan_enable  54 s
   pass  model_compare  0 s
   pass  reset_x  0 s
   pass  floorplan_rules  66 s
   pass  vt_mix  1 s
   pass  utilization  3 s
   pass  signoff  2735 s
   total 3271 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The fault kept for a release, ``memory_lead_bypassed``, failed the memory
lead check as planted (``memory leads FAIL``). The final DEF of both runs
is the same file, and their figures are the same, the simulator's time
aside. Release 1.6 is commit ``d288b0e``.

The worst setup path at SS is now a chain of full adders in the draw
intake's first stage (``draw_intake.port_data[9]`` to
``draw_intake.stage1_low[20]``), whose capture register's clock arrives
45 ps before its launch register's; hold is worst at FF from
``test_scan_in[12]`` to the scan input of ``compress.draw_index_base[29]``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_1_5``
     - ``record_1_6``
   * - utilization of the frozen core
     - 57.35% (open)
     - 55.34%
   * - cell area, routed
     - 10,999.3 um2
     - 10,166.1 um2
   * - clock gates, routed
     - 1,803, 1,262.8 um2
     - 1,803, 530.8 um2
   * - placed logic cells, spares aside
     - 59,359
     - 58,492
   * - hold buffers, at macro inputs (pins)
     - 2,463, 32 (16)
     - 993, 178 (89)
   * - clock tree buffers
     - 741, 171.5 um2
     - 618, 125.9 um2
   * - setup, hold at sign-off
     - +52.0, +8.5 ps
     - +31.7, +9.6 ps
   * - clock slew at TT, port register skew at SS
     - 32.0, 9.6 ps
     - 39.7, 14.9 ps
   * - memory clock leads at SS, FF
     - 62.5 to 76.5, 29.5 to 38.5 ps
     - 65.7 to 76.3, 32.0 to 39.1 ps
   * - hold at the macro inputs, FF
     - +11.3 ps
     - +11.2 ps
   * - scan enable hold at SS, FF
     - +82.6, +44.2 ps
     - +50.5, +33.5 ps
   * - SLVT share
     - 14.8%
     - 15.1%
   * - power at TT, workload run
     - 133.9 mW
     - 127.4 mW
   * - IR drop VDD, VSS
     - 1.91%, 2.15%
     - 1.88%, 2.63%

The bench's figures are those of ``signoff_1_5``: the RTL did not change.
Cells at synthesis stay 49,752.

Not run, and open
-----------------

- The placed cell count stays over the specification's figure: 58,492
  logic cells and 615 spares against about 51,000.
- The four old surviving mutants and the two control mutants of the
  compress (98, 107) survive as before.
- The crossing check does not see fault 2 of the repairs (DR-51); the unit
  bench covers it on the RTL only.
- The VSS drop rose from 2.15% to 2.63% of the 3% limit, worst at a memory
  clock delay buffer near the north edge; its cause was not looked into.
