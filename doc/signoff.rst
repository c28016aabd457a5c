Statement of what was run
=========================

Release 1.4 is release 1.3's base layers with the ``FULL_REPLAY`` metal-only
change (``eco/README.rst``). Two configurations sign it off:
``signoff/kembs_crs.toml`` judges release 1.3's base layout, rebuilt from
the locked RTL, and ``signoff/kembs_crs_eco.toml`` judges the ECO layout
against the patched RTL, with the same locked limits and a ``[frozen]``
table from release 1.3's final DEF. ``make signoff`` runs both. So far only
``make signoff SIGNOFF_FLAGS=--record`` has run for release 1.4
(``record_1_4``, commit ``d51193b``): SIGNOFF PASS for both configurations
and 26 of 26 own checks (``runs/release_1_4.rst``). The run at the release
bars has not been run, so release 1.4 is not signed off at them. The rest
of this statement covers release 1.3, whose base layout is unchanged.

This is what was run to sign off Kembs-CRS release 1.3, on which netlist or
layout, and with what result. Two runs signed it off, each one command on a
clean clone with an empty ``build/``, the clone beside the working
checkout. The first, ``record_1_3``, on commit ``4c4b54d``::

   make signoff SIGNOFF_FLAGS=--record

built the layout from synthesis to GDS and the hand-off views, ran the
installed sign-off command once in full::

   signoff run signoff/kembs_crs.toml -j 4 --out build/signoff/release --record

and ran the project's own checks beside it. The second, ``release_1_3``, on
commit ``9910ce6``, after the recorded figures had been committed::

   make signoff SIGNOFF_FLAGS=--release

did the same again at the release bars: it rebuilt the layout from
synthesis, ran ``signoff run signoff/kembs_crs.toml -j 4 --out
build/signoff/release --release``, which compares every figure with
``runs/signoff.csv``, and ran every own check again. Both runs are recorded
in ``runs/release_1_3.rst``. The sign-off command's verdict is the only
sign-off; the own checks cover targets that it does not measure. The RTL
is that of ``95713aa``, now locked; the layout has clock gates from
synthesis, synthesis at its highest effort (DR-34, DR-35) and 41 groups of
spare cells (DR-37).

The verdict of ``record_1_3`` was SIGNOFF PASS, with 30 groups passing and
four with nothing to judge (record among them, which writes the figures
in a record run), and every own check passed (13 of 13, 2,919 s in all).
The verdict of ``release_1_3`` was SIGNOFF PASS at the release bars, with
31 groups passing (the record group compared 23 of 23 figures, and the
faults group caught 13 of 13 planted defects, the release-only one
included) and three with nothing to judge. The report says ``"release":
true`` with nothing in its not-run list, and every own check passed again
(13 of 13, 2,765 s in all). The final DEF of both runs is the same.

Releases 1.2 (commit ``eb49fb2``), 1.1 (commit ``34357a6``) and 1.0 (commit
``82ef476``) were signed off in the same way by runs ``record_1_2`` and
``release_1_2`` (``runs/release_1_2.rst``), ``record_1_1`` and
``release_1_1`` (``runs/release_1_1.rst``) and ``closure_2`` and
``release_1_0`` (``runs/release_1_0.rst``).

Sign-off groups
---------------

The items of each group are listed in ``build/signoff/release/report.json``
of each run. The table gives ``release_1_3``; ``record_1_3`` had the same
counts except where its column says otherwise. The modes are func, bist, shift and capture, and the corners
SS, TT and FF.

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
     - 2 of 2 items passed (the 29 locked files, the RTL among them, and the
       limits agree with the locked copy)
   * - rebuilt
     - PASS
     - 10 of 10 items passed (the LEF and nine timing models)
   * - size
     - PASS
     - 2 of 2 items passed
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
     - 13 of 13 items passed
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
     - 4 of 4 items passed
   * - coverage
     - PASS
     - 3 of 3 items passed
   * - bench
     - PASS
     - 16 of 16 items passed
   * - ir
     - PASS
     - 2 of 2 items passed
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
     - 96 of 96 items passed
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
     - 2 of 2 items passed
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
     - 13 of 13 items passed, the release-only memory-lead fault included
       (``record_1_3``: 12 of 12, without it)
   * - record
     - PASS
     - 23 of 23 items passed: the figures equal ``runs/signoff.csv``
       (``record_1_3``: N/A, 21 figures written, not compared)

Own checks
----------

These ran in both runs, each on the files of its own build, with the same
results; the cycle counts and lengths below are those of ``record_1_3``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - check
     - command
     - result
     - ran on
   * - scan shift and capture
     - ``make scan-shift``
     - 16 chains of 856 and 857 flops shift as described; 224 ``clk`` and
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
     - 20 leads from 64.6 to 77.5 ps at SS, inside 60 to 80, and 31.8 to
       38.9 ps at FF; hold at the 1,414 macro inputs at FF +11.2 ps, at
       least 5, with 182 hold buffers on 92 pins
     - final netlist and the flow's extraction, open timer, one corner a
       session
   * - scan enable tree
     - ``make scan-enable``
     - capture mode at SS and FF: all 15,452 enable pins timed (13,708
       flops, 1,744 clock gates), setup +5,488.4 ps, hold +50.6 ps at SS
       and +29.4 ps at FF, tree delay 126.5 to 351.4 ps and slew 170.6 ps
       at SS
     - final netlist and the flow's extraction, open timer
   * - reference model against the bench's mirror
     - ``make model-compare``
     - 66 draws, 7,419 primitives, their credits and their ``ERROR`` bits
       agree (24 draws raise ``ERROR``)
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
     - SLVT 19.1% of 56,939 cells
     - final DEF
   * - utilization
     - ``scripts/utilization.py``
     - the rows span the frozen core, 288.36 x 144.18 um; utilization
       56.37%, at most 56.5%
     - final DEF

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
  outputs; 33 of 42,964 compare points of the register check rest on 20,000
  random cycles, not a proof.
- Power comes from the bench's workload activity without cell delays, so
  glitch power is left out.
- The scan and memory-test simulations of the netlist run without delays.
- Crossings are checked for structure; Gray coding, pulse widths and data
  stability are left to the bench. Two reset crossings are listed with a
  reason and not verified.
- The sign-off fault marked for a release (the memory-lead fault) ran in
  the release runs only.
- The spare cells have no entry in the configuration, since the structure
  and equivalence checks find nothing in them; the floorplan check holds
  them to their plan.
- Hold at the macro inputs: the constraints derate the macros' delays but
  not their hold check, so the sign-off reads it against the typical 50 ps;
  the memory-lead check reads it at FF in functional mode and asks +5 ps to
  keep the plan's 55 ps.
- The four surviving mutants are not proved equal to the design: the
  equivalence checks from reset end with no answer (``tests/mutants``).
- The models of the test modes leave out the crossing bounds, so their
  ``apb_pclk`` arcs of ``test_scan_en`` and ``rst_n`` are same-edge checks,
  stricter than the block's own constraints.
- Scan enable is timed in capture mode only; shift holds it high by case
  analysis, and func and bist hold it low.
- The scan chain description, the SDC, netlist, SPEF and GDS views are
  checked by ``make views`` (``scripts/check_views.py``) but are not
  compared with a committed copy; only the LEF and Liberty views are.
