Release 1.2
===========

.. image:: release_1_2.png
   :width: 900

Release 1.2 recovers cells and power in the outline of release 1.1,
without changing the RTL, the floorplan, the pins or the macro places. The
cell account of release 1.1 (``runs/cell_account``) found most of the
excess cells in the selects through which registers hold their value,
since the kit has no flop with a load enable. Synthesis now puts a clock
gate ahead of the registers that share a load enable, the gates' test
enables join ``test_scan_en``, and synthesis runs at its highest effort
(DR-34 and DR-35 in ``doc/design_review.rst``; the attempts behind them in
``runs/trial_clock_gating`` and ``runs/area_recovery``). The utilization
check now judges the frozen core and reports the figure (DR-36).

It was signed off in two runs, each one command on a clean clone with an
empty ``build/``, the clone beside the working checkout::

   make signoff SIGNOFF_FLAGS=--record     # record_1_2, on 105e39f
   make signoff SIGNOFF_FLAGS=--release    # release_1_2, on eb49fb2

The one commit between the two writes the recorded figures into
``runs/signoff.csv``. The repository keeps no tags, so the release is
named by its commit, eb49fb2, and this record.

Changes since release 1.1
-------------------------

- Synthesis turns each shared load enable into an ``ICGx1_ASAP7_75t_L``
  clock gate (1,744 gates) and runs at its highest effort; the layout's
  repair sizes some gates up (``tools/synth.tcl``, DR-34, DR-35).
- The scan swap step joins every gate's test enable to ``test_scan_en``
  (``flow/scan_swap.tcl``), and the interface specification says that
  scan enable, not ``test_mode``, opens the gates.
- ``make scan-enable`` counts the gates' test enables among its pins:
  15,370 pins, 1,744 of them on gates.
- The utilization check judges that the rows span the frozen core and
  that utilization stays at or below 56.5%, and reports the figure; the
  new fault ``core_rows_cut`` covers the first, and ``inverters_upsized``
  now upsizes to ``INVx5`` (DR-36).
- The views (LEF and nine timing models) were rebuilt from the new layout.
- The plan gives the measured size (56,360 cells) and where the cells go.

record_1_2: make signoff with --record
--------------------------------------

The layout took 325 s from synthesis to GDS and views, and the sign-off
command 2,284 s at four jobs; the whole run took 2,764 s. Its final DEF
equals that of the highest-effort build of ``runs/area_recovery`` byte for
byte, and so does the layout picture above. The sign-off command's verdict
and the groups that carry this release's figures::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  rtl          7 of 7 items passed, 465 s
   PASS  power        4 of 4 items passed, 666 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  slack        96 of 96 items passed, 994 s
   PASS  gatesim      24 of 24 items passed, 1784 s
   PASS  clocks       32 of 32 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2276 s
   PASS  faults       10 of 10 items passed, 150 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

The other groups passed with the counts of ``doc/signoff.rst``. The
script's last lines::

   pass  signoff  2284 s
   total 2764 s, open: none, failed: none
   13 passed, 0 open, 0 failed

Every own check passed: scan shift and capture (16 chains of 851 and 852
flops, 224 ``clk`` and 32 ``apb_pclk`` captures with no unknown bit),
comparator reach, the memory test on the RTL and on the routed netlist (21
of 21 each, 2,572 and 2,657 cycles), memory leads 66.5 to 76.7 ps, the
scan enable tree, the model comparison (66 draws; 24 raise ``ERROR``), the
reset check, the floorplan and scan rules, SLVT 18.3% and utilization
56.21% of the frozen core. The scan enable check read::

   SS setup: 15410 endpoints, 15370 of 15370 scan enable pins (1744 on clock gates), worst slack 5474.1 ps at scoreboard.expected[13][4]$_DFFE_PP_/SE, tree delay 146.6 to 383.6 ps
   SS hold: 15353 endpoints, 15313 of 15370 scan enable pins (1744 on clock gates), worst slack 63.7 ps at mask_store.banks[3].collar.wdata_n_q[3]$_DFF_P_/SE, tree delay 126.6 to 312.0 ps
   SS slew: 29241 pins of the tree, worst 167.7 ps at clockgate$_170/SE
   FF hold: 15353 endpoints, 15313 of 15370 scan enable pins (1744 on clock gates), worst slack 41.0 ps at mask_store.banks[3].collar.wdata_n_q[3]$_DFF_P_/SE, tree delay 79.3 to 197.8 ps
   FF slew: 29241 pins of the tree, worst 96.9 ps at clockgate$_170/SE

The faults group caught the new ``core_rows_cut`` (``FAIL core``) and
``inverters_upsized`` at its new size (``FAIL utilization``), with the
eight others; the release-only memory-lead fault runs at the release. The
recorded figures differ from those of release 1.1 in eight of 21:
synthesis 46,862 cells against 61,160, cell area 10,525 um2 against
10,581, setup +45.8 ps against +32.8, hold +9.5 ps against +7.6, power
133.4 mW against 134.5, wire 519,717 um against 600,313, 139,331 timed
endpoints against 130,615 (8,716 more, about five for each clock gate,
whose enable and test enable pins are timed ends) and 622 excepted against
628.

release_1_2: the release bars
-----------------------------

The clone lay beside the working checkout. The layout took 308 s from
synthesis to GDS and views, and it is the layout of ``record_1_2``: the
final DEF is equal byte for byte. The sign-off command took 2,434 s at four
jobs, the whole run 2,895 s::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  power        4 of 4 items passed, 813 s
   PASS  slack        96 of 96 items passed, 1120 s
   PASS  gatesim      24 of 24 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 2053 s
   PASS  mutants      2 of 2 items passed, 2198 s
   PASS  clocks       32 of 32 items passed, 2428 s
   PASS  sdc          39 of 39 items passed, 2428 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 146 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

(the other groups passed with the counts of ``doc/signoff.rst``), and the
report says ``"release": true`` with nothing in its not-run list. The
record group found every figure equal to ``runs/signoff.csv``. The faults
group caught all eleven planted defects, the release-only memory-lead fault
and the new ``core_rows_cut`` among them. The script's last lines::

   pass  signoff  2434 s
   total 2895 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The own checks gave the results of ``record_1_2`` again.

Before and after
----------------

Release 1.1 figures come from ``record_1_1`` and ``runs/cell_account``,
release 1.2 figures from ``record_1_2`` and ``runs/cell_account_1_2``
(both accounts by ``make cell-account`` on the final layout).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - verdict
     - SIGNOFF PASS, at the release bars too
     - SIGNOFF PASS, at the release bars too
   * - placed logic cells (taps and fill aside); at synthesis
     - 69,867; 61,160
     - 56,360; 46,862
   * - registers, clock gates
     - 13,633, none
     - 13,633, 1,744
   * - inverters
     - 15,976
     - 9,462
   * - multiplexing cells (AO, AOI, OA, OAI); of them hold-loop selects
     - 23,948; 9,790
     - 15,879; 1,296
   * - other logic
     - 10,984
     - 10,169
   * - buffers: ports, repair, hold, clock tree
     - 872, 2,668, 994, 774
     - 845, 2,375, 1,456, 787
   * - scoreboard, cells an entry (plan 167)
     - 426
     - 319
   * - cell area (sign-off), utilization of the frozen core
     - 10,581 um2, 56.34%
     - 10,525 um2, 56.21%
   * - SLVT share
     - 13.8%
     - 18.3%
   * - setup, hold (sign-off)
     - +32.8 ps, +7.6 ps
     - +45.8 ps, +9.5 ps
   * - worst setup end, worst hold end
     - draw intake adder; mask bank 11 address, FF
     - draw intake adder; scan shift path into ``desc_side`` stamp
       registers, FF
   * - power at TT, workload run; of it macros
     - 134.5 mW; 111.0 mW
     - 133.4 mW; 111.0 mW
   * - standard cells: total, clock, sequential, combinational (leakage
       within these)
     - 23.4, 7.1, 15.0, 1.3 mW (2.7)
     - 22.4, 14.8, 6.5, 1.0 mW (2.9)
   * - IR drop VDD, VSS
     - 1.88%, 1.97%
     - 2.24%, 2.45%
   * - memory clock leads at SS (open timer)
     - 63.1 to 74.7 ps
     - 66.5 to 76.7 ps
   * - port register skew, clock slew
     - 8.6 ps, 24.1 ps
     - 11.7 ps, 29.2 ps
   * - wire length, DRC markers in unjudged stock rules
     - 600,313 um, 54,256
     - 519,717 um, 56,774
   * - timed and excepted endpoints
     - 130,615 and 628
     - 139,331 and 622
   * - scan enable tree at SS, hold at FF
     - 13,626 pins, 118.7 to 350.9 ps, slew 225.1 ps; +37.4 ps
     - 15,370 pins, 146.6 to 383.6 ps, slew 167.7 ps; +41.0 ps
   * - throughput, small draws, latency (bench)
     - 3.979 and 128.0 a cycle, 1.97 cycles, 13 edges
     - 3.979 and 128.0 a cycle, 1.97 cycles, 13 edges
   * - own checks, planted faults (record run, release run)
     - 13 of 13; 9 of 9, 10 of 10
     - 13 of 13; 10 of 10, 11 of 11

The standard cells' power fell by 1.0 mW: the sequential group by 8.5 mW,
since the gated registers are no longer clocked while they hold, and the
clock group rose by 7.7 mW, since it now carries the gates and the
branches behind them. Setup is above +32 ps and hold above +7.5 ps at
sign-off, SLVT under 35% and every lead inside 60 to 80 ps, as the job
required; the throughput and latency figures are those of release 1.1.

Not run, and open
-----------------

The placed cell count stays above the estimate of about 51,000 by 10.5%;
the attempts and what limits it are in ``runs/area_recovery`` and the
README. The extracted memory clock leads at FF were not read. The models
of the test modes are written with the crossing bounds left out, as in
release 1.1 (``doc/integration.rst``). What the sign-off leaves out or
estimates is as in ``doc/signoff.rst``.
