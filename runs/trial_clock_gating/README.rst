trial_clock_gating: load enables as clock gates, to global route
=================================================================

The cell account (``runs/cell_account``) finds that 9,790 of the 13,633
registers hold their value through a select that reads the register back,
because the kit has no flop with an enable, and that 5,453 inverters only
feed a register back into its select. This trial asks how much of that a
clock gate in place of each shared enable recovers, before any RTL or scan
work is spent on it.

Two builds were taken from synthesis to global route in a scratch folder,
from the sources of commit 55164aa (the layout of release 1.1) with one
change to the synthesis script: clock gating on, with
``ICGx1_ASAP7_75t_L`` as the gate and that cell freed from the list of
cells that synthesis may not use. ``trial_clock_gating`` gates every
enable that synthesis finds worth a gate. ``trial_clock_gating_8`` gates
only enables shared by eight register bits or more.
``trial_clock_gating_se`` is the first with each gate's test enable joined
to ``test_scan_en`` by the scan swap step, as shifting needs, in place of
the constant that synthesis ties it to. The flow, its settings, the
floorplan and the thread count (4) were those of main otherwise. No
design file of the repository was changed, and nothing of the trial is
part of release 1.1.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 layout
     - ``trial_clock_gating``
     - ``trial_clock_gating_8``
     - ``trial_clock_gating_se``
   * - cells at synthesis, clock gates among them
     - 61,180, none
     - 49,523, 1,744
     - 49,227, 1,471
     - 49,523, 1,744
   * - placed cells after repair
     - 68,029
     - 57,389
     - 56,264
     - 55,563
   * - placed cells at global route
     - 69,597
     - 60,149
     - 59,336
     - 57,908
   * - cell area at repair, at global route (um2)
     - 23,182, 23,405
     - 22,435, 23,514
     - 22,237, 23,247
     - 22,256, 23,410
   * - hold buffers after the clock tree
     - 426
     - 1,091
     - 1,246
     - 1,061
   * - setup slack after the clock tree, at global route (ps)
     - +14.0, +12.3
     - +8.8, +16.4
     - -49.2, +2.8
     - +1.0, +1.7
   * - hold slack at global route (ps)
     - +11.1
     - +10.4
     - +11.0
     - +10.5

The third build was then taken on through detailed routing, the memory
lead ECO and fill, with the flow's own settings:

.. list-table::
   :header-rows: 1

   * - figure, routed
     - release 1.1 layout
     - ``trial_clock_gating_se``
   * - placed logic cells
     - 69,867
     - 57,954
   * - utilization (own check)
     - 56.34%
     - 56.32%
   * - setup, hold after the lead ECO (flow, extracted)
     - +23.6 ps, +10.9 ps
     - +10.1 ps, +11.1 ps
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 13.8%
     - 20.2%
   * - memory clock leads at SS (open timer)
     - 63.1 to 74.7 ps
     - 63.8 to 73.1 ps

The routed trial is 11,913 cells smaller than the release 1.1 layout at
the same utilization, with 13.5 ps less setup slack in the flow (but not at
sign-off, below) and more SLVT cells. Its worst setup ends are the replay pair-buffer registers that
the macro read crossbar loads (``replay.entry[472]`` at +10.1 ps, then
``replay.head`` bits), where the release layout's worst end is the draw
intake adder (``draw_intake.stage1_low[20]`` at +23.6 ps); the pair buffer
loads through clock gates in the trial. The sign-off has read setup about 9 ps above the flow on these
layouts, which would have left the trial near +19 ps; the sign-off's own
slack group read +33.0 ps (below).

The figures at global route count the cells and area from the flow's own
reports and the placed DEF (``scripts/vt_mix.py`` for cells); the area
includes the macros.

Gating removes about 9,400 placed cells at global route, but not the area.
The gates are large (0.262 um2 for each ``ICGx1``, against 0.117 um2 for
the AO32 select that a register loses), the tree builds a branch behind
every gate, and hold repair after the tree adds 660 to 820 more buffers,
since the gated branches arrive at other times than the free ones around
them. In the first two builds each gate's test enable is tied low, which
also takes 1,748 tie buffers, and the gated registers could not shift.
Joining the test enables to ``test_scan_en`` removes those buffers and
gives 57,908 cells at global route, 11,689 fewer than the release 1.1
layout, for the same cell area and 10.6 ps less setup slack. A floor of
eight bits a gate removed only 273 gates and cost setup after the tree.

What it decided
---------------

Clock gating is the main lever for the cell count, worth about 11,700
cells at global route with the test enables on scan enable, and it also takes the hold-loop selects and their
registers' clock load out of the power. It does not lower the cell area
until the hold cost of the gated branches is brought down, which needs
the gates placed near their registers and the tree balanced across gated
and free branches.

Four of the project's own checks were run on the third build as they
stand.
``make scan-shift`` on its routed netlist passed: 16 chains of 851 and 852
flops shift as described, and 224 ``clk`` and 32 ``apb_pclk`` captures left
no unknown bit, so the gates pass the clock while shifting. ``make
equivalence`` on its placed and repaired netlist, the proof that CI runs,
found it EQUIVALENT to the RTL with scan enable held low. ``make
memory-test-netlist`` passed 21 of 21 cases on the routed netlist (2,657
cycles), and ``make comparator-reach`` passed (each of the 1,216 macro read
bits drives only its bypass).

The sign-off's slack and power groups alone (``signoff run --only
slack,power``) were then run on the routed trial:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slack and power groups)
     - release 1.1 (``record_1_1``)
     - ``trial_clock_gating_se``
   * - slack items
     - 96 of 96
     - 96 of 96
   * - setup, worst end
     - +32.8 ps, draw intake adder
     - +33.0 ps, draw intake adder
   * - hold, worst end
     - +7.6 ps, mask bank 11 address, FF
     - +9.6 ps, segment store address, FF
   * - power at TT in the workload run
     - 134.5 mW
     - 133.2 mW
   * - of which macros
     - 111.0 mW
     - 111.0 mW
   * - standard cells (total less macros)
     - 23.4 mW
     - 22.2 mW
   * - clock, sequential, combinational
     - 7.1, 15.0, 1.3 mW
     - 14.6, 6.5, 1.1 mW
   * - leakage
     - 2.7 mW
     - 2.9 mW

The sign-off reads the trial's setup 23 ps above the flow, where it read
the release layout's 9 ps above, so the flow's own figure for the gated
replay registers does not hold at sign-off. The clock group now carries
the gates and the sequential group falls by more than half.

Last, the whole sign-off (``signoff run`` without options, 2,522 s at four
jobs) ran on the trial in a scratch copy of the project, whose clone had no
locked copy in reach::

   PASS  slack        96 of 96 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1886 s
   PASS  clocks       32 of 32 items passed, 2268 s
   PASS  mutants      2 of 2 items passed, 2345 s
   PASS  faults       9 of 9 items passed, 163 s
   FAIL  record       20 of 23 items passed, 0 s
   SIGNOFF FAIL kembs_crs (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels

Every group that judges the design passed, the register check (rtl) and
the equivalence of the final netlist with the synthesized one among them.
The two failures are the trial's own: ``rebuilt`` found no views, since
``make views`` was not run on the trial, and ``record`` found three
figures off the recorded ones of release 1.1 by more than 2% (synthesis
49,503 cells against 61,160, 139,331 timed endpoints against 130,615, wire
length 542,730 um against 600,313 um). Port register skew rose from 8.6 to
12.2 ps and clock slew from 24.1 to 51.3 ps, both inside their limits, and
static IR drop from 1.97% to 2.27%. The trial is not signed off and
nothing of it is in the design.
