First routed run and its fixes
==============================

.. image:: layout.png
   :width: 900

The design at ``WINDOW`` = 32, run from synthesis through clock tree, global
and detailed routing, fill and GDS (``make gds``), on commit 0d3729b with the
flow changes below in the working tree. The picture shows the final
placement, drawn by ``scripts/layout_picture.py`` from the final DEF. Cells
are green, the 20 macros grey and the signal pins yellow. The gap between
the two descriptor macros is visible at the east end of the south row.

A partial sign-off was then run on the result::

   signoff run signoff/kembs_crs.toml --only slack,electrical,clocks,routing,placement,macros,grid -j 4

The first routed run had left one router violation, 54 ports without a
buffer, a hold miss in shift mode and one macro clock lead under 60 ps, and
its tree builder had used SLVT buffers. Each is taken in turn below.

Router violation
----------------

The two descriptor macros (``fakeram7_128x64``) were stacked with no gap.
The lowest pin of the upper one, ``rd_out[0]``, lies 0.048 um above its
edge, so the router could reach it only across the lower macro's blockage
and left one M4 spacing marker at (224.84, 22.70)::

   violation type: Metal Spacing
     srcs: net:_013409_ inst:desc_queue.collar_high.ram.sram.macro

The upper macro now sits 2.16 um (eight rows) above the lower one, which
stays flush with the core's south edge. Both still face their channel. The
floorplan check had accepted a stacked descriptor only when it abutted the
other, so that rule now asks for a gap of at least 1 um. A copy of the
repaired DEF with the macros abutting again fails it::

   FAIL macro desc_queue.collar_low.ram.sram.macro is not flush with the north or south core edge

The detailed route now ends clean::

   [INFO DRT-0199]   Number of violations = 0.

Port buffers
------------

Every signal port now gets a buffer right after global placement, in the
repair stage, before the first design repair. The clock ports are left out.
In a first try, setup repair later removed three of the new buffers and
replaced them with inverters (``draw_data[47]``, ``draw_data[53]``,
``pp_seg_prim[1]``), so the port buffers are marked as fixed once they are
placed::

   [INFO RSZ-0027] Inserted 290 BUFx3_ASAP7_75t_SL input buffers.
   [INFO RSZ-0028] Inserted 590 BUFx3_ASAP7_75t_SL output buffers.
   port buffers kept: 891

A scan of the final DEF finds every one of the 950 non-clock port nets
driving, or driven by, exactly one buffer.

Hold in shift mode
------------------

The flow's own constraints cut hold between ``clk`` and ``apb_pclk``, which
is right for func and bist, where the two clocks are asynchronous. In shift
they run in phase, and the sign-off timed the APB request into its
synchronizer there::

   fail hold/shift/SS: -0.07637 ns (at least 0), apb.req$_DFFE_PP_/QN to regs.req_sync_stage.meta$_DFF_P_/D

No exception was added. The clock tree stage and the global route stage now
time the shift constraints as a second mode, at SS and FF beside the
functional ones, so both timing repairs see that path. The clock tree
stage's hold repair starts from it and closes it with the rest::

   [INFO RSZ-0046] Found 235 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -94.374 | -1068.779 | regs.req_sync_stage.meta$_DFF_P_/D

After the global route the last hold repair ends at +10.0 ps over all four
scenes.

Memory clock lead and clock tree threshold
------------------------------------------

The 29 SLVT clock buffers of the first run were exactly the memory clock
tree, while the register trees were LVT already. We tried the memory tree in
LVT as well. It is slower, and with every leaf buffer at its largest size 12
of the 20 leads still ended under 60 ps (50.9 to 72.8 ps at SS). So the
memory branch keeps the tree builder's SLVT buffers, and the flow sets any
other clock buffer to LVT after the trees are built, with a reason in the
script.

The leads are trimmed by sizing each memory's leaf buffer, now before and
after the clock tree stage's repair, with a finer set of sizes. The trim aims
at 76 ps with 3 ps of tolerance, because the extracted wires take up to
12 ps off the leads estimated on the placement. A memory that would return to
a size it already had keeps the one of the two nearer the aim. A leaf that is
already at its largest size raises the buffer above it instead. The final
leads at SS, from the extracted wires, are 66.4 to 75.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - first routed run
     - this run
   * - router violations
     - 1 (M4 spacing)
     - 0
   * - ports without a buffer (sign-off)
     - 54
     - 0
   * - worst shift hold at SS (sign-off)
     - -76.4 ps, 2 ends miss
     - +36.6 ps
   * - memory clock lead at SS, extracted
     - 57.1 to 77.9 ps
     - 66.4 to 75.9 ps
   * - clock buffers, LVT and SLVT
     - 639 and 29
     - 705 and 29 (memory branch)
   * - setup WNS, flow constraints, extracted, SS
     - +32.6 ps
     - +26.7 ps
   * - worst hold, flow constraints, extracted
     - +7.3 ps (FF)
     - +8.9 ps (FF)
   * - placed cells (taps and fill aside)
     - 68,136
     - 68,561
   * - design area, utilization
     - 23,159 um2, 59%
     - 23,216 um2, 59%

Sign-off
--------

The groups that had finished when this record was written::

   PASS  placement    4 of 4 items passed, 74 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  electrical   25 of 25 items passed, 1305 s
   PASS  slack        96 of 96 items passed, 1309 s
   PASS  macros       15 of 15 items passed, 1431 s

The routing group was still running. Its own check of the routed DEF, which
is separate from the router's, had already written markers in the first
three strips of the die (56, 33 and 57), mostly end-of-line keep-out, corner
and minimum-area markers on M2 and M3, where the router reported none. That
group is expected to fail, and the cause is not known yet. The clocks group
had not reported.

Not checked
-----------

The equivalence proof ran on the repaired netlist only, not on the routed
one, and the early check was not run on this placement. Metal fill, LVS, the rule decks and the
function checks were not part of this sign-off run. The leads depend on the
tree that the builder makes, and moved by several picoseconds between runs
of this flow, so the window is not guaranteed for a changed placement.
