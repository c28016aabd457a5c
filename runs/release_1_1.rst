Release 1.1
===========

.. image:: release_1_1.png
   :width: 900

Release 1.1 hands on the layout of run ``closure_3`` (route hold margin of
11 ps) with what a chip integrator found missing in release 1.0: scan
enable timed in a test mode, timing models of the test modes, reset release
arcs written as recovery and removal, a reference model that sets the
``ERROR`` bits as specified, and a sign-off fault that no longer names a
synthesized net (DR-29 to DR-33 in ``doc/design_review.rst``). Neither the
RTL nor the floorplan changed, and the layout equals that of ``closure_3``
byte for byte (the final DEF and the layout picture above).

It was signed off in two runs, each one command on a clean clone with an
empty ``build/``::

   make signoff SIGNOFF_FLAGS=--record     # record_1_1, on 0b16b60
   make signoff SIGNOFF_FLAGS=--release    # release_1_1, on 34357a6

The commits between the two add the cell account (``make cell-account``,
``runs/cell_account``) and a trial record, commit the recorded figures to
``runs/signoff.csv``, and add the review-table rows and integration notes.
The cell account adds a make target that no sign-off step runs; nothing
else that the build reads changed. The repository keeps no tags, so the
release is named by its commit, 34357a6, and this record.

Changes since release 1.0
-------------------------

- Capture mode no longer holds ``test_scan_en`` by case analysis. Scan
  enable is timed there against the 10 ns clocks with 40% of the period as
  its budget, and ``make scan-enable`` reads its tree at SS and FF on the
  routed netlist (DR-29).
- ``make views`` writes models of scan shift and scan capture at SS, TT and
  FF beside the functional ones, and the views check holds all nine to each
  mode's timed ports and clocks (DR-30).
- ``scripts/release_arcs.py`` rewrites the reset release arcs of every
  model as ``recovery_rising`` and ``removal_rising`` (DR-31).
- The reference model sets ``ERROR`` bit 1 for a record ahead of a list or
  empty draw's descriptor and drops a record after a draw's last, and the
  model comparison compares ``ERROR`` bits (DR-32).
- The fault ``macro_read_to_fail_flop`` ties to the kept net
  ``macro_rdata[63]``, and the new fault ``scan_enable_held`` covers the
  scan enable check (DR-33, DR-29).

record_1_1: make signoff with --record
--------------------------------------

The clone lay in a scratch folder outside the working checkout's parent,
so the lock group had no locked copy to compare and was not applicable;
the release run below lay beside the working checkout and compared it. The
layout took 448 s from synthesis to GDS and views, and the sign-off command
5,203 s at four jobs (the lock group's line, N/A, is left out of the
excerpt)::

   PASS  rebuilt      10 of 10 items passed, 17 s
   PASS  slack        96 of 96 items passed, 1898 s
   PASS  ir           2 of 2 items passed, 2392 s
   PASS  gatesim      24 of 24 items passed, 3055 s
   PASS  drc          3 of 3 items passed, 3733 s
   PASS  mutants      2 of 2 items passed, 4000 s
   PASS  sdc          39 of 39 items passed, 5160 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 297 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 29 passed; not applicable: lock, frozen, antenna, levels, record

The other groups passed with the counts of ``doc/signoff.rst``. The
script's last lines::

   pass  scan_enable  105 s
   pass  signoff  5203 s
   total 5927 s, open: none, failed: none
   13 passed, 0 open, 0 failed

Every own check passed: scan shift and capture (16 chains, 224 ``clk`` and
32 ``apb_pclk`` captures with no unknown bit), comparator reach, the memory
test on the RTL and on the routed netlist (21 of 21 each, 2,572 and 2,657
cycles), memory leads 63.1 to 74.7 ps, the scan enable tree, the model
comparison (66 draws, their primitives, credits and ``ERROR`` bits; 24
draws raise ``ERROR``), the reset check, the floorplan and scan rules, SLVT
13.8% and utilization 56.34%. The scan enable check read::

   SS setup: 13666 endpoints, 13626 of 13626 scan enable pins, worst slack 5464.6 ps at seg_store.collar_prim.ram.sram.macro/ce_in, tree delay 118.7 to 350.9 ps
   SS hold: 13609 endpoints, 13569 of 13626 scan enable pins, worst slack 62.6 ps at replay.entry[597]$_DFFE_PP_/SE, tree delay 116.6 to 282.8 ps
   SS slew: 15392 pins of the tree, worst 225.1 ps at _080906_/Y
   FF hold: 13609 endpoints, 13569 of 13626 scan enable pins, worst slack 37.4 ps at replay.entry[597]$_DFFE_PP_/SE, tree delay 71.0 to 181.4 ps
   FF slew: 15392 pins of the tree, worst 117.4 ps at _080906_/Y

The 57 enable pins without a hold path belong to the ``apb_pclk`` flops,
whose hold from a ``clk`` input the crossing exceptions cut. The recorded
figures equal those of ``closure_3`` but for three: the timed endpoints
rose from 116,989 to 130,615 and the excepted ones from 514 to 628, since
capture mode now times the scan enable paths, and the exceptions count
fell from 13 to 12 with the case analysis that capture no longer sets.

release_1_1: the release bars
-----------------------------

The clone lay beside the working checkout. The layout took 410 s from
synthesis to GDS and views on this machine, and it is the layout of
``record_1_1``: the final DEF is equal byte for byte, and so is its layout
picture. The sign-off command took 3,504 s at four jobs::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 12 s
   PASS  slack        96 of 96 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 2431 s
   PASS  mutants      2 of 2 items passed, 2608 s
   PASS  sdc          39 of 39 items passed, 3546 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 187 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

(the other groups passed with the counts of ``doc/signoff.rst``), and the
report says ``"release": true`` with nothing in its not-run list. The
record group found every figure equal to ``runs/signoff.csv``: setup
+32.8 ps, hold +7.6 ps, cell area 10,581 um2, wire 600,313 um, power
134.5 mW, IR drop 1.97%, 130,615 timed endpoints. The faults group caught
all ten planted defects, the release-only memory-lead fault and the new
``scan_enable_held`` among them (``scan enable untimed``), and the
comparator fault on its new net (``rd_out[63] reaches``). The script's last
lines::

   pass  scan_enable  94 s
   pass  signoff  3504 s
   total 4157 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The own checks gave the results of ``record_1_1`` again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``closure_2``, ``release_1_0``)
     - release 1.1 (``record_1_1``, ``release_1_1``)
   * - verdict
     - SIGNOFF PASS, at the release bars too
     - SIGNOFF PASS, at the release bars too
   * - setup, hold (sign-off)
     - +32.4 ps, +5.5 ps
     - +32.8 ps, +7.6 ps
   * - worst hold end
     - mask bank 10 write data, FF
     - mask bank 11 address, FF
   * - placed logic cells, cell area, hold buffers
     - 69,623, 10,563 um2, 750
     - 69,867, 10,581 um2, 994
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
     - 8.6 ps, 24.1 ps
   * - wire length, DRC markers in unjudged stock rules
     - 600,192 um, 54,177
     - 600,313 um, 54,256
   * - timed and excepted endpoints
     - 116,989 and 514
     - 130,615 and 628
   * - scan enable
     - held by case analysis in every mode
     - timed in capture; tree 118.7 to 350.9 ps and slew 225.1 ps at SS,
       hold +37.4 ps at FF
   * - timing models
     - 3, functional mode; resets as setup and hold
     - 9, functional, shift and capture; resets as recovery and removal
   * - rebuilt views
     - 4 of 4
     - 10 of 10
   * - model comparison
     - primitives and credits of 66 draws
     - primitives, credits and ``ERROR`` bits of 66 draws
   * - own checks, planted faults (record run, release run)
     - 12 of 12; 8 of 8, 9 of 9
     - 13 of 13; 9 of 9, 10 of 10

Setup stays above +32 ps and hold above +7.5 ps at sign-off, as the layout
of ``closure_3`` gave them.

Not run
-------

The lock group was not applicable in ``record_1_1`` (its clone lay where
no locked copy was in reach); the release run compared it. The models of
the test modes are written with the crossing bounds left out, so their
``apb_pclk`` arcs of ``test_scan_en`` and ``rst_n`` are same-edge checks,
stricter than the block's own constraints (``doc/integration.rst``). What
the sign-off leaves out or estimates is as in ``doc/signoff.rst``.
