area_recovery: clock gates in the flow, then synthesis effort, placement and scan order
=========================================================================================

The cell account of release 1.1 (``runs/cell_account``) put most of the
excess cells in hold-loop selects and the inverters that feed them, and
``runs/trial_clock_gating`` showed that clock gates in place of shared load
enables remove them. This record follows what came after that trial: the
gates taken into the flow, and further attempts at the cell count on top
of them: synthesis settings, placement without its own buffering and a
scan order by clock gate, each judged at global route or on the routed
layout and read in the cell account before it was kept or dropped, and
one change of the scoreboard RTL, judged at synthesis.

Every build ran from synthesis with the sources of commit ``93a23ab`` (the
gates in synthesis, their test enables on ``test_scan_en``) or of
``932ae35``, which differs from it only in a check script and a document,
at four threads, in scratch folders, with one change each as named. The figures
come from the flow's own logs, ``scripts/vt_mix.py``,
``scripts/utilization.py`` and ``scripts/cell_account.py`` on each build's
final DEF and netlist, and, where named, from ``signoff run --only
slack,power`` on the routed build.

Synthesis alone
---------------

Synthesis settings, each one synthesis of the gated design (the estimate
is the synthesis tool's own, with ideal clocks):

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - area (um2, macros included)
     - clock met by (estimate)
   * - default (medium effort, balanced)
     - 49,523
     - 20,325.3
     - 18 ps
   * - goal area
     - 49,398
     - 20,309.4
     - 7 ps
   * - unknowns kept only step by step (``-unknowns steps``)
     - 49,523
     - 20,325.3
     - 18 ps
   * - no same-polarity rule (registers still kept by name)
     - 49,523
     - 20,325.3
     - 18 ps
   * - high effort
     - 48,170
     - 20,260.3
     - 4 ps
   * - goal area, high effort
     - 48,066
     - 20,229.7
     - 2 ps
   * - highest effort (``-effort max``)
     - 46,882
     - 20,172.7
     - 0 ps
   * - goal area, highest effort
     - 48,066
     - 20,229.7
     - 2 ps

The polarity rule changes nothing while registers are kept by name, and
the area goal little. Effort is the lever: the highest effort takes 2,641
cells off the default. The highest effort gave the same netlist at two and
at four threads, and twice in a row at four.

Routed
------

.. list-table::
   :header-rows: 1

   * - figure
     - default
     - high effort
     - goal area, high effort
     - highest effort
     - high effort, placement without its own repair
   * - placed logic cells, routed
     - 57,954
     - 56,997
     - 56,828
     - 56,360
     - 56,729
   * - utilization (own check)
     - 56.32%
     - 56.04%
     - 56.01%
     - 56.21%
     - 56.21%
   * - SLVT share
     - 20.2%
     - 15.7%
     - 15.2%
     - 18.3%
     - 15.3%
   * - flow setup SS, hold FF after the lead ECO
     - +10.1, +11.1 ps
     - +45.1, +11.1 ps
     - +38.6, +11.1 ps
     - +25.8, +11.1 ps
     - +25.3, +11.1 ps
   * - inverters, repair buffers, hold buffers (routed)
     - 10,979, 2,523, 1,460
     - 10,031, 2,239, 1,625
     - not counted
     - 9,462, 2,375, 1,456
     - 8,487, 2,736, 1,574
   * - sign-off setup, hold (slack group)
     - +33.0, +9.6 ps
     - +59.3, +8.9 ps
     - +47.3, +9.0 ps
     - +45.8, +9.5 ps
     - not run
   * - standard-cell power at TT, workload run (power group)
     - 22.2 mW
     - 22.6 mW
     - 22.4 mW
     - 22.4 mW
     - not run

The default build's final DEF equals that of ``trial_clock_gating_se``
byte for byte, so its sign-off figures are that trial's. The sign-off's
worst setup end moves off the draw intake adder once synthesis searches
longer, and every effort above the default gives more setup slack at
sign-off with fewer cells.

Placement without its own repair (``-keep_resize_below_overflow 0``) was
tried because the account of the high-effort build shows 3,427 of the
layout's inverters named by the timing-driven placer's buffering, made as
pairs at a coarse stage of placement. Without it the layout has 1,544
fewer inverters, but repair then adds 497 more buffers and 501 more other
cells, the cell area grows by 68 um2 and the flow's setup falls by 20 ps:
268 cells fewer for more area and less slack. Not kept.

Scan order by clock gate
------------------------

The account of the default build traces 937 of its 1,460 hold buffers to
scan inputs, and 828 of those to shift paths between two gated registers:
the chains are stitched by location, so consecutive flops often hang
behind different gates, whose branches arrive at different times. One
build (default synthesis, to global route) ordered each chain's flops by
the gate that clocks them, groups in the order in which the serpentine
meets them. The hold repair after the tree then inserted 606 buffers
against 1,055, but the tree builder made 1,167 clock buffers against 611,
with 947 leaf buffers against 504, and the setup repair after the tree
rebuilt more logic: 58,301 cells at global route against 57,908, setup
+3.0 ps against +1.7 and hold +8.3 ps against +10.5. Not kept; why the
tree grows with this order was not found.

Scoreboard counters shared by write port
----------------------------------------

The account puts the scoreboard at 319 cells an entry against 167, and
each entry makes the next values of its four counters (``owed``,
``nonzero_words``, ``seg_count``, ``seg_dropped``, 45 bits) ahead of the
late write selects. Since one word write and one segment record or drop
come in a cycle, a trial RTL (in a scratch worktree of ``eb49fb2``, not
committed) read the addressed entry by tag once per write port and made
the next counts there, leaving the entries only the selects. The bench's
twelve runs passed on it, and an open-tool proof matched the old and new
module at 32 entries on all 5,592 points (and failed on the 288
``seg_dropped`` bits of a deliberately wrong copy). At synthesis (highest
effort):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 RTL
     - shared counters
   * - cells, macros included
     - 46,882
     - 46,829
   * - area (um2)
     - 20,172.7
     - 20,115.1
   * - clock gates, register bits behind them
     - 1,744, 10,691
     - 1,562, 9,763
   * - scoreboard cells by the fan-out rule: incrementers and other logic,
       muxing, inverters
     - 3,353, 3,593, 1,283
     - 1,852, 4,264, 2,189

The shared form frees about 1,500 cells of incrementers, but synthesis
then leaves the 992 bits of ``nonzero_words``, ``seg_count`` and
``seg_dropped`` without clock gates, and their hold-loop selects and
inverters take back about 1,400: 53 cells fewer in all, and those counters
clocked every cycle again. The shared sums are also a new long path from
the tag registers across all 32 entries, which only a layout would judge.
Not kept; the counters could pay only if their gates stay.

What was kept
-------------

Clock gating (commits ``4f8c9b8``, ``93a23ab``) and synthesis at the
highest effort (``tools/synth.tcl``). The highest effort gives the fewest
cells and the lowest standard-cell power of the builds signed off here,
with +45.8 ps of setup and +9.5 ps of hold at sign-off, against the
targets of +32 and +7.5 ps. The cells that are left are counted in the
account of release 1.2 (``runs/release_1_2.rst``).
