Statement of what was run
=========================

This is what was run to sign off Kembs-CRS as it stands, release 1.8, with
``FULL_REPLAY`` and the repairs of DR-50 to DR-58 in the RTL, on which
netlist or layout, and with what result. Two runs were made, each one
command on a clean clone beside the working checkout, with an empty
``build/``. The first, ``record_1_8``, on commit ``f5363a8``::

   make signoff SIGNOFF_FLAGS=--record THREADS=4

built the layout from synthesis to GDS and the hand-off views, ran the
installed sign-off command once in full::

   signoff run signoff/kembs_crs.toml -j 4 --out build/signoff/release --record

and ran the project's own checks beside it. Its figures were then
committed to ``runs/signoff.csv`` (commit ``45d8e88``). The second,
``release_1_8``, on that commit, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=4

the same layout, the whole sign-off at the release bars, which compares
every figure with ``runs/signoff.csv``, plants the fault kept for a
release and leaves nothing open, and every own check again. Both runs are
recorded in ``runs/record_1_8.rst``. The sign-off command's verdict is the
only sign-off; the own checks cover targets that it does not measure.

The verdict of ``release_1_8`` was SIGNOFF PASS: 31 groups passed, three
had nothing to judge (frozen, antenna, levels), the locked limits agreed
with the configuration's copy, every recorded figure compared equal, and
the faults group caught all 13 planted defects, the memory-lead fault kept
for a release among them. All 12 own checks passed (4,209 s in all, the
sign-off command 3,394 s). ``record_1_8`` gave SIGNOFF PASS too, with the
record group not applicable and 12 of 12 faults, and the same own check
results (3,832 s). The final DEF of both runs is the same file, and so are
their figures, the simulator's time aside. Release 1.8 is commit
``45d8e88``; the repository keeps no tags.

Earlier releases were signed off the same way: 1.7 (commit ``b86ff5f``)
by ``record_1_7`` and ``release_1_7``, 1.6 (``d288b0e``) by ``record_1_6``
and ``release_1_6``, 1.3 (``9910ce6``) by ``record_1_3`` and
``release_1_3``, and 1.2, 1.1 and 1.0 by ``record_1_2`` and
``release_1_2``, ``record_1_1`` and ``release_1_1``, and ``closure_2`` and
``release_1_0``, each with its record in ``runs/``. Release 1.4, the
``FULL_REPLAY`` metal ECO on release 1.3, was recorded by ``record_1_4`` at
commit ``d51193b`` and never run at the release bars
(``runs/release_1_4.rst``).

Sign-off groups
---------------

The items of each group are listed in ``build/signoff/release/report.json``
of each run. The table gives ``release_1_8``; ``record_1_8`` had the same
counts except where its column says otherwise. The modes are func, bist,
shift and capture, and the corners SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - group
     - verdict
     - items
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - lock
     - PASS
     - 2 of 2 items passed (the limits agree with the locked copy)
   * - rebuilt
     - PASS
     - 10 of 10 items passed (the LEF and nine timing models)
   * - size
     - PASS
     - 2 of 2 items passed (51,907 cells, buffers and ties aside)
   * - structure
     - PASS
     - 7 of 7 items passed
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - design
     - PASS
     - 14 of 14 items passed
   * - crossings
     - PASS
     - 13 of 13 items passed; the entry of the APB request and acknowledge also covers the APB side's view of the core reset into ``clk``
   * - lvs
     - PASS
     - 7 of 7 items passed
   * - grid
     - PASS
     - 7 of 7 items passed
   * - placement
     - PASS
     - 4 of 4 items passed
   * - equiv
     - PASS
     - 6 of 6 items passed
   * - power
     - PASS
     - 4 of 4 items passed (128.1 mW at TT, workload run)
   * - coverage
     - PASS
     - 3 of 3 items passed (lines 99.05%, branches 97.81%)
   * - bench
     - PASS
     - 16 of 16 items passed
   * - ir
     - PASS
     - 2 of 2 items passed (VDD 1.93%, VSS 2.45%)
   * - macros
     - PASS
     - 15 of 15 items passed
   * - parasitics
     - PASS
     - 3 of 3 items passed
   * - electrical
     - PASS
     - 25 of 25 items passed
   * - slack
     - PASS
     - 96 of 96 items passed (setup +43.0 ps at SS, hold +8.6 ps at FF)
   * - corners
     - PASS
     - 17 of 17 items passed
   * - rtl
     - PASS
     - 7 of 7 items passed
   * - routing
     - PASS
     - 6 of 6 items passed
   * - gatesim
     - PASS
     - 24 of 24 items passed
   * - drc
     - PASS
     - 3 of 3 items passed
   * - mutants
     - PASS
     - 2 of 2 items passed (26 of 30; 20 of 20 in control)
   * - exceptions
     - PASS
     - 3 of 3 items passed
   * - constrained
     - PASS
     - 33 of 33 items passed
   * - clocks
     - PASS
     - 32 of 32 items passed
   * - sdc
     - PASS
     - 39 of 39 items passed
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 3 of 3 items passed
   * - faults
     - PASS
     - 13 of 13 items passed, the memory-lead fault kept for a release among them (``record_1_8``: 12 of 12, without it)
   * - record
     - PASS
     - 77 of 77 items passed: the figures equal ``runs/signoff.csv`` (``record_1_8``: N/A, 75 figures written, not compared)

Own checks
----------

These ran in both runs, each on the files of its own build, with the same
results; the figures below are those of ``record_1_8``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - check
     - command
     - result
     - ran on
   * - scan shift and capture
     - ``make scan-shift``
     - 16 chains of 894 and 895 flops shift as described; 224 ``clk`` and
       32 ``apb_pclk`` captures with every macro output unknown leave no
       unknown bit
     - routed netlist, kit cell models without delays
   * - comparator and bypass structure
     - ``make comparator-reach``
     - 20 collar fail flops depend on scan flops and inputs only; each of
       the 1,216 macro output bits drives only its bypass cell
     - routed netlist
   * - memory test, RTL
     - ``python3 tests/bist/run.py``
     - 21 of 21 (clean, and one stuck cell in each macro flags exactly that
       macro), 2,572 cycles
     - RTL of the memory test, collars and macro models
   * - memory test, netlist
     - ``make memory-test-netlist``
     - 21 of 21, 2,657 cycles from the start write, readies low for 2,570
     - routed netlist, through the APB port of the whole block
   * - memory clock leads
     - ``make memory-leads``
     - 20 leads from 64.2 to 76.8 ps at SS, inside 60 to 80, and 30.3 to
       34.9 ps at FF; hold at the 1,414 macro inputs at FF +11.1 ps, at
       least 5, with 168 hold buffers on 95 pins
     - final netlist and the flow's extraction, open timer, one corner a
       session
   * - scan enable tree
     - ``make scan-enable``
     - capture mode at SS and FF: all 16,150 enable pins timed (14,314
       flops, 1,836 clock gates), setup +5,477.3 ps, hold +90.5 ps at SS
       and +51.8 ps at FF, tree delay 79.6 to 363.6 ps on the setup paths
       and slew 142.1 ps at SS
     - final netlist and the flow's extraction, open timer
   * - reference model against the bench's mirror
     - ``make model-compare``
     - 66 draws, 9,146 primitives, their credits and their ``ERROR`` bits
       agree (24 draws raise ``ERROR``; ``FULL_REPLAY`` set ahead of draw 30
       and cleared ahead of draw 45)
     - ``tests/cases/cases.txt``
   * - four-state reset
     - ``make xcheck``
     - 8 control outputs known after reset
     - RTL
   * - floorplan and scan rules
     - ``scripts/check_floorplan.py``
     - pass: macros, keep-outs, pin sides, layers, 16 chains within 10%;
       615 spare cells in 41 groups, each spare on its master, fixed place,
       tie and open output, reach 23.8 um in the control zone and 37.0 um
       elsewhere, 82 of 82 spare flops clocked from ``clk`` and on a chain
     - final DEF
   * - Vt mix
     - ``scripts/vt_mix.py``
     - SLVT 18.2% of 62,224 cells
     - final DEF
   * - utilization
     - ``scripts/utilization.py``
     - pass: the rows span the frozen core, 288.36 x 144.18 um, and
       utilization is 56.33%, within the 56.5% that the check allows
     - final DEF

The unit bench of the APB side's view of a core reset
(``tests/unit/run_apb_reset.sh``) runs in CI, on the RTL, not in these runs.
The unit chain bench of the expansion group
(``tests/unit/crs_replay_chain_tb.sv``, nine edges from the issue register
to the first beat) has no make target and ran by hand in Verilator on the
RTL of commit ``f91ff14``, all six of its tests at seed 3.

Not run, and estimates
----------------------

- The macros have a typical timing view only. Every path that touches
  them, the power figure and the IR drop are estimates; the sign-off
  derates the macros by 10%, and their power is the specification's 3 mW
  each.
- DRC ran the flow's KLayout deck on 90 of the die's 450 windows
  (the command draws a sample of them); 57,261 markers lie in 16 rules that stock
  blocks break too and are not judged. The macros are black boxes taken as
  their LEF pins.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted.
- Equivalence compares with scan enable and test mode low, without the scan
  outputs; 56 of 44,784 compare points of the register check rest on 20,000
  random cycles, not a proof.
- Power comes from the bench's workload activity without cell delays, so
  glitch power is left out.
- The scan and memory-test simulations of the netlist run without delays.
- Crossings are checked for structure; Gray coding, pulse widths and data
  stability are left to the bench. Two reset crossings are listed with a
  reason and not verified. The check stops at a flop's clear pin, so a
  reset that is read as data in another clock after its synchronizer is
  outside it; it passed release 1.3's netlist, which has that fault
  (DR-51), with the same entry. The unit bench of the APB side covers it on
  the RTL only.
- The spare cells have no entry in the configuration, since the structure
  and equivalence checks find nothing in them; the floorplan check holds
  them to their plan.
- Hold at the macro inputs: the constraints derate the macros' delays but
  not their hold check, so the sign-off reads it against the typical 50 ps;
  the memory-lead check reads it at FF in functional mode and asks +5 ps to
  keep the plan's 55 ps.
- The four old surviving mutants are not proved equal to the design: the
  equivalence checks from reset end with no answer (``tests/mutants``).
- The models of the test modes leave out the crossing bounds, so their
  ``apb_pclk`` arcs of ``test_scan_en`` and ``rst_n`` are same-edge checks,
  stricter than the block's own constraints.
- Scan enable is timed in capture mode only; shift holds it high by case
  analysis, and func and bist hold it low.
- The scan chain description, the SDC, netlist, SPEF and GDS views are
  checked by ``make views`` (``scripts/check_views.py``) but are not
  compared with a committed copy; only the LEF and Liberty views are.
