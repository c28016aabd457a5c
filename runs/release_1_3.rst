Release 1.3
===========

.. image:: release_1_3.png
   :width: 900

Release 1.3 adds spare cells to the layout of release 1.2, so that a later
change of function can be made in the metal layers alone. The RTL is the
locked RTL of release 1.2, and the floorplan, the pins and the macro places
are those of release 1.2. The picture shows the 41 spare groups as pink
boxes over their cells (each group is one row high, so it is drawn 1.5 um
larger on every side). The release also reads the memory clock leads at FF
on the extraction for the first time, and tries to prove the four surviving
mutants (DR-37 to DR-43 in ``doc/design_review.rst``).

It was signed off in two runs, each one command on a clean clone with an
empty ``build/``, the clone beside the working checkout::

   make signoff SIGNOFF_FLAGS=--record     # record_1_3, on 4c4b54d
   make signoff SIGNOFF_FLAGS=--release    # release_1_3, on 9910ce6

The one commit between the two writes the recorded figures into
``runs/signoff.csv``. The repository keeps no tags, so the release is
named by its commit, 9910ce6, and this record.

Changes since release 1.2
-------------------------

- A new layout stage after the scan swap (``flow/spares.tcl``, settings in
  ``flow/settings/spares.tcl``) fixes 41 groups of 15 spare cells on a grid
  derived from the macro rows: 6 x 3 over the control part of the band, two
  groups above and two below the band in the west column, 2 x 2 over the
  east part of the band, five in the east column and one in the middle of
  each of the ten macro channels (plan, Spare cells). Placement, the clock
  tree, the repairs and the fill go around them.
- The floorplan check counts the groups and holds every spare to its
  master, its fixed place, its group's tie and its open output, measures
  the reach from every logic cell to the nearest group, and checks that
  every spare flop is clocked from ``clk`` and on a chain. Two new faults,
  ``spare_group_removed`` and ``spare_flop_unchained``, make it fail. The
  scan tracer and the cell account count the spares apart, and the layout
  picture marks them.
- The global-route stage trims the memory leads ahead of its repair
  instead of after it (DR-43).
- ``make memory-leads`` reads the leads at SS and FF on the extraction, one
  corner a timer session, and hold at every macro input at FF (DR-42).
- The four surviving mutants were run through the equivalence checker from
  reset (``tests/mutants``, ``make mutant-proofs``); none is proved or
  killed, and each stays listed (DR-38 to DR-41).
- The views (nine timing models) were rebuilt; the LEF is unchanged.

Hold buffers at the macro inputs
--------------------------------

The first layout with the spare cells (flow of ``1891138``, scratch build,
run ``spares_trim_after``) placed 382 hold buffers on 197 macro input pins,
against 18 on 9 in release 1.2, and 1,869 in all. The cause was in the
clock tree. With 82 more flops on it the register tree came out about 14 ps
faster after the clock tree step (median lead before the trim 103.5 ps
against 117.2), so the memory pin buffers were trimmed larger to keep the SS
leads in their window, and the leads at FF, where the memory branch's wires
shrink less than the register tree's buffers, came out about 3 ps lower.
On the global routes, the hold repair ran before the leads were trimmed
there, and read leads of 67 to 72 ps at SS that the trim then raised to
about 78. The fix moves the trim ahead of the repair (``f26d42f``, run
``spares_trim_first``): the same layout then has 182 hold buffers on 92
macro input pins and 1,610 in all, and its flow setup estimate fell from
+32.2 to +23.9 ps. The remaining 182 sit in the channels, which the plan
sized for them (DR-14). The FF leads stay about 3 ps under release 1.2's,
which is what the buffers cover.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spares_trim_after``
     - ``spares_trim_first``
   * - hold buffers, at macro inputs (pins)
     - 1,869, 382 (197)
     - 1,610, 182 (92)
   * - memory leads at SS, at FF (extracted)
     - 64.9 to 77.7 ps, 31.6 to 39.3 ps
     - 64.6 to 77.5 ps, 31.8 to 38.9 ps
   * - worst macro input hold at FF (timer, 50 ps hold)
     - +11.2 ps
     - +11.2 ps
   * - flow setup and hold estimate after fill
     - +32.2 ps, +11.1 ps
     - +23.9 ps, +11.1 ps

record_1_3: make signoff with --record
--------------------------------------

The layout took 307 s from synthesis to GDS and views, and the sign-off
command 2,407 s at four jobs; the whole run took 2,919 s. Its final DEF
equals that of the trial build ``spares_trim_first`` byte for byte, and so
does the layout picture above. The sign-off command's verdict and the
groups that carry this release's figures::

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  rtl          7 of 7 items passed, 518 s
   PASS  power        4 of 4 items passed, 867 s
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  slack        96 of 96 items passed, 1236 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 2078 s
   PASS  clocks       32 of 32 items passed, 2373 s
   PASS  faults       12 of 12 items passed, 226 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

The other groups passed with the counts of ``doc/signoff.rst``. The
structure check found nothing in the spares, and equiv compared 13,692 of
13,692 register next states with the synthesized netlist, the spare flops
among them. The script's last lines::

   pass  signoff  2407 s
   total 2919 s, open: none, failed: none
   13 passed, 0 open, 0 failed

Every own check passed. The floorplan and scan rules read::

   spare cells: 615 in 41 groups, 1.09% of 56324 logic cells
   spare reach, control zone: 23.7 um at most (limit 25)
   spare reach, other zone: 37.0 um at most (limit 40)
   spare flops on the chains: 82 of 82
   check_floorplan: passed

Scan shift and capture passed through 16 chains of 856 and 857 flops (224
``clk`` and 32 ``apb_pclk`` captures with no unknown bit), and the memory
lead check read::

   hold at the memory inputs at FF (constraints/func.sdc): worst 11.2 ps over 1414 pins at mask_store.banks[3].collar.ram.sram.macro/wd_in[53], 182 hold buffers on 92 pins
   memory leads PASS: 20 leads from 64.6 to 77.5 ps at SS, inside 60 to 80 ps, and 31.8 to 38.9 ps at FF, with no window; hold at the memory inputs +11.2 ps at FF, at least 5 ps

Comparator reach, the memory test on the RTL and on the routed netlist (21
of 21 each), the scan enable tree (15,452 pins, hold +29.4 ps at FF), the
model comparison (66 draws; 24 raise ``ERROR``), the reset check, SLVT
19.1% and utilization 56.37% of the frozen core passed too. The faults
group caught the two new spare faults (``40 spare groups, expected 41``
and ``spare flop spare_g07_flop0 is on no chain``) with the nine others;
the release-only memory-lead fault runs at the release. The recorded
figures differ from those of release 1.2 in six of 21: cell area 10,595
um2 against 10,525, setup +53.4 ps against +45.8, hold +9.3 ps against
+9.5, power 133.6 mW against 133.4, wire 529,576 um against 519,717 and
139,741 timed endpoints against 139,331.

release_1_3: the release bars
-----------------------------

The clone lay beside the working checkout. The layout took 299 s from
synthesis to GDS and views, and it is the layout of ``record_1_3``: the
final DEF is equal byte for byte. The sign-off command took 2,269 s at four
jobs, the whole run 2,765 s::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  power        4 of 4 items passed, 1124 s
   PASS  slack        96 of 96 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 2102 s
   PASS  clocks       32 of 32 items passed, 2170 s
   PASS  sdc          39 of 39 items passed, 2171 s
   PASS  mutants      2 of 2 items passed, 2202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 250 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

(the other groups passed with the counts of ``doc/signoff.rst``), and the
report says ``"release": true`` with nothing in its not-run list. The
record group found every figure equal to ``runs/signoff.csv``. The faults
group caught all 13 planted defects, the release-only memory-lead fault
and the two spare faults among them. The script's last lines::

   pass  signoff  2269 s
   total 2765 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The own checks gave the results of ``record_1_3`` again.

Before and after
----------------

Release 1.2 figures come from ``record_1_2`` and ``runs/cell_account_1_2``,
release 1.3 figures from ``record_1_3`` and ``make cell-account`` on its
final layout. Power is at TT in the workload run, as the sign-off reads it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - verdict
     - SIGNOFF PASS, at the release bars too
     - SIGNOFF PASS, at the release bars too
   * - placed logic cells, spares aside (taps and fill aside); spares
     - 56,360; none
     - 56,324; 615 (1.09%), in 41 groups
   * - scan flops, plain flops and latch, clock gates
     - 13,626, 6 and 1, 1,744
     - 13,626 and 82 spare flops, 6 and 1, 1,744
   * - inverters, multiplexing cells, other logic
     - 9,462, 15,879, 10,169
     - 9,261, 15,934, 10,152
   * - buffers: ports, repair, hold, clock tree
     - 845, 2,375, 1,456, 787
     - 852, 2,312, 1,610, 818
   * - hold buffers at macro inputs (pins)
     - 18 (9)
     - 182 (92)
   * - cell area (sign-off), utilization of the frozen core
     - 10,525 um2, 56.21%
     - 10,595 um2, 56.37% (spares 78.3 um2)
   * - SLVT share
     - 18.3%
     - 19.1%
   * - setup, hold (sign-off)
     - +45.8 ps, +9.5 ps
     - +53.4 ps, +9.3 ps
   * - worst setup end, worst hold end
     - draw intake adder; scan shift path into ``desc_side`` stamp
       registers, FF
     - draw intake adder; mask bank 7 write data, FF
   * - power at TT, workload run; of it macros
     - 133.4 mW; 111.0 mW
     - 133.6 mW; 111.0 mW
   * - standard cells: clock, sequential, combinational; leakage (macros
       included)
     - 14.85, 6.48, 1.04 mW; 2.883 mW
     - 14.87, 6.57, 1.10 mW; 2.904 mW
   * - spare cells' own cost: clock pin load, leakage at TT (Liberty)
     - none
     - 82 x 0.48 fF = 39 fF (about 17 uW at 900 MHz); 0.04 uW
   * - memory clock leads at SS, at FF (extracted)
     - 66.5 to 76.7 ps, 33.9 to 43.0 ps
     - 64.6 to 77.5 ps, 31.8 to 38.9 ps
   * - scan chains
     - 16 of 851 and 852 flops
     - 16 of 856 and 857 flops
   * - port register skew, clock slew
     - 11.7 ps, 29.2 ps
     - 14.7 ps, 42.5 ps
   * - IR drop VDD, VSS
     - 2.24%, 2.45%
     - 1.88%, 2.72%
   * - wire length, DRC markers in unjudged stock rules
     - 519,717 um, 56,774
     - 529,576 um, 57,734
   * - timed and excepted endpoints
     - 139,331 and 622
     - 139,741 and 622
   * - scan enable tree at SS, hold at FF
     - 15,370 pins, 146.6 to 383.6 ps, slew 167.7 ps; +41.0 ps
     - 15,452 pins, 126.5 to 351.4 ps, slew 170.6 ps; +29.4 ps
   * - throughput, small draws, latency (bench)
     - 3.979 and 128.0 a cycle, 1.97 cycles, 13 edges
     - 3.979 and 128.0 a cycle, 1.97 cycles, 13 edges
   * - own checks, planted faults (record run, release run)
     - 13 of 13; 10 of 10, 11 of 11
     - 13 of 13; 12 of 12, 13 of 13

Setup moved from +45.8 to +53.4 ps: the worst end is still the draw intake
adder, whose cells the new placement put closer together, and nothing of
the spares lies on it. Hold fell 0.2 ps and its worst end moved to a macro
input, as the FF leads fell by about 3 ps (DR-43). The spares themselves
cost about 17 uW of clock power for their 82 clock pins and a negligible
leakage; the rest of the change in the standard cells' power comes from
the new tree and placement. Setup is above +32 ps and hold above +7.5 ps
at sign-off, SLVT under 35% and every SS lead inside 60 to 80 ps, as the
release required.

Not run, and open
-----------------

None of the four surviving mutants is proved or killed: each top-level
proof from reset ends with no answer after about 900 s, and the checks
that killed two of them in the bench reach inside the design, which the
sign-off's bench rule refuses (DR-38 to DR-41, ``tests/mutants``). The
sign-off configuration gives the spare cells no entry, since its structure
and equivalence checks find nothing in them and an entry for them fails
(DR-37). Hold at the macro inputs was read at FF in functional mode by the
own check; the sign-off reads it in every mode. The placed cell count,
now 56,939 with the spares, stays above the estimate of about 51,000; the
attempts and what limits it are in ``runs/area_recovery`` and the README.
What the sign-off leaves out or estimates is as in ``doc/signoff.rst``.
