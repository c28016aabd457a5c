Statement of what was run
=========================

This is what was run to sign off Kembs-CRS as it stands, with ``FULL_REPLAY``
and the four repairs in the RTL (DR-50 to DR-53), on which netlist or layout,
and with what result. Two runs were made, each one command on a clean clone
with an empty ``build/``, the clone beside the working checkout. The first,
``record_1_5``, on commit ``71d83c8``::

   make signoff SIGNOFF_FLAGS=--record THREADS=4

built the layout from synthesis to GDS and the hand-off views, ran the
installed sign-off command once in full::

   signoff run signoff/kembs_crs.toml -j 4 --out build/signoff/release --record

and ran the project's own checks beside it. Its figures were then committed
to ``runs/signoff.csv``. The second, ``signoff_1_5``, on commit ``ca398f2``,
whose changes against ``71d83c8`` that the run reads are a longer case of
the ``segments`` run (mutant 99 of the segment walk), the pending list and
the recorded figures, ran ``make signoff THREADS=4``: the same layout, the
whole sign-off without ``--record``, which compares every figure with
``runs/signoff.csv``, and every own check again. Both runs are recorded in
``runs/record_1_5.rst``. The sign-off command's verdict is the only
sign-off; the own checks cover targets that it does not measure.

The verdict of ``signoff_1_5`` was SIGNOFF OPEN: 30 groups passed, three
had nothing to judge (frozen, antenna, levels), and the faults group caught
10 of 12 planted defects; the other two are rows of ``signoff/pending``,
because their command, the utilization check, fails without them while
utilization is open. Of the own checks 11 passed and utilization is open
(3,198 s in all, the sign-off command 2,617 s). ``record_1_5`` gave SIGNOFF
FAIL on the same two faults, which were not yet listed, with every other
group as in ``signoff_1_5``, and the same own check results (3,429 s). The
final DEF of both runs is the same. The design is therefore not signed off.

No run at the release bars has been made on this design. Release 1.3
(commit ``9910ce6``) was the last one signed off at them, by runs
``record_1_3`` and ``release_1_3`` (``runs/release_1_3.rst``); releases 1.2,
1.1 and 1.0 by ``record_1_2`` and ``release_1_2``, ``record_1_1`` and
``release_1_1``, and ``closure_2`` and ``release_1_0``. Release 1.4, the
``FULL_REPLAY`` metal ECO on release 1.3, was recorded by ``record_1_4`` at
commit ``d51193b`` and never run at the release bars
(``runs/release_1_4.rst``).

Sign-off groups
---------------

The items of each group are listed in ``build/signoff/release/report.json``
of each run. The table gives ``signoff_1_5``; ``record_1_5`` had the same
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
     - 2 of 2 items passed (49,679 cells, buffers and ties aside)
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
     - 13 of 13 items passed, the narrowed entry of the core reset among them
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
     - 4 of 4 items passed (133.9 mW at TT, workload run)
   * - coverage
     - PASS
     - 3 of 3 items passed (lines 98.98%, branches 97.63%)
   * - bench
     - PASS
     - 16 of 16 items passed
   * - ir
     - PASS
     - 2 of 2 items passed (VDD 1.91%, VSS 2.15%)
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
     - 96 of 96 items passed (setup +52.0 ps at SS, hold +8.5 ps at FF)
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
     - 2 of 2 items passed (26 of 30; 18 of 20 in control, ``record_1_5``: 17 of 20, before the case for mutant 99)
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
     - OPEN
     - 10 of 12 items passed; ``inverters_upsized`` and ``core_rows_cut`` cannot be shown while utilization is open (``signoff/pending``). The release-only memory-lead fault was not run. ``record_1_5``: ERROR with the same two items, before they were listed
   * - record
     - PASS
     - 37 of 37 items passed: the figures equal ``runs/signoff.csv`` (``record_1_5``: N/A, 35 figures written, not compared)

Own checks
----------

These ran in both runs, each on the files of its own build, with the same
results; the figures below are those of ``signoff_1_5``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - check
     - command
     - result
     - ran on
   * - scan shift and capture
     - ``make scan-shift``
     - 16 chains of 880 and 881 flops shift as described; 224 ``clk`` and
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
     - 20 leads from 62.5 to 76.5 ps at SS, inside 60 to 80, and 29.5 to
       38.5 ps at FF; hold at the 1,414 macro inputs at FF +11.3 ps, at
       least 5, with 32 hold buffers on 16 pins
     - final netlist and the flow's extraction, open timer, one corner a
       session
   * - scan enable tree
     - ``make scan-enable``
     - capture mode at SS and FF: all 15,892 enable pins timed (14,089
       flops, 1,803 clock gates), setup +5,453.7 ps, hold +82.6 ps at SS
       and +44.2 ps at FF, tree delay 104.1 to 405.8 ps and slew 155.5 ps
       at SS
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
       tie and open output, reach 23.7 um in the control zone and 37.0 um
       elsewhere, 82 of 82 spare flops clocked from ``clk`` and on a chain
     - final DEF
   * - Vt mix
     - ``scripts/vt_mix.py``
     - SLVT 14.8% of 59,974 cells
     - final DEF
   * - utilization
     - ``scripts/utilization.py``
     - open (``signoff/pending``): the rows span the frozen core, 288.36 x
       144.18 um, and utilization is 57.35%, above the 56.5% that the check
       allows
     - final DEF

The unit bench of the APB side's view of a core reset
(``tests/unit/run_apb_reset.sh``) runs in CI, on the RTL, not in these runs.

Not run, and estimates
----------------------

- The macros have a typical timing view only. Every path that touches
  them, the power figure and the IR drop are estimates; the sign-off
  derates the macros by 10%, and their power is the specification's 3 mW
  each.
- DRC ran the flow's KLayout deck on 90 of the die's 450 windows
  (the command draws a sample of them); 57,734 markers lie in rules that stock
  blocks break too and are not judged. The macros are black boxes taken as
  their LEF pins.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted.
- Equivalence compares with scan enable and test mode low, without the scan
  outputs; 30 of 44,113 compare points of the register check rest on 20,000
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
- The planted faults ``inverters_upsized`` and ``core_rows_cut`` could not
  be shown: their command, the utilization check, fails without them while
  utilization is open.
- The sign-off fault marked for a release (the memory-lead fault) runs only
  at the release bars, and no such run has been made on this design.
- The spare cells have no entry in the configuration, since the structure
  and equivalence checks find nothing in them; the floorplan check holds
  them to their plan.
- Hold at the macro inputs: the constraints derate the macros' delays but
  not their hold check, so the sign-off reads it against the typical 50 ps;
  the memory-lead check reads it at FF in functional mode and asks +5 ps to
  keep the plan's 55 ps.
- The four old surviving mutants are not proved equal to the design: the
  equivalence checks from reset end with no answer (``tests/mutants``).
  Two new control mutants of the compress (98 and 107) survive the bench;
  they change only the rate (``tests/mutants/README.rst``).
- The models of the test modes leave out the crossing bounds, so their
  ``apb_pclk`` arcs of ``test_scan_en`` and ``rst_n`` are same-edge checks,
  stricter than the block's own constraints.
- Scan enable is timed in capture mode only; shift holds it high by case
  analysis, and func and bist hold it low.
- The scan chain description, the SDC, netlist, SPEF and GDS views are
  checked by ``make views`` (``scripts/check_views.py``) but are not
  compared with a committed copy; only the LEF and Liberty views are.
