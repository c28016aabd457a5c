Routed layout on the frozen outline, and the first whole sign-off
================================================================

.. image:: layout.png
   :width: 900

The core was sized at RTL freeze for 56% utilization (288.36 x 144.18 um,
see Kembs-CRS plan, section Outline at RTL freeze) and the layout was run
from synthesis to GDS (``make gds``) at commit cc01ffb. The picture shows
the final placement. The whole sign-off then ran on that GDS and DEF::

   signoff run signoff/kembs_crs.toml -j 4

It took 2 h 2 min at four jobs.

Memory clock leads on the new outline
-------------------------------------

The first run on the new outline (commit c63abe8) routed clean, but every
memory leaf buffer ended at its largest size and four memory clock leads
stayed under 60 ps on the extracted wires. The register trees had come out
about 10 ps shallower than on the old core. One LVT buffer between the
``clk`` port and the register trees delays every register alike, and the
leaf trim then brought the memory leaves back down.

.. list-table::
   :header-rows: 1

   * - item
     - no branch delay
     - register branch delayed (this run)
   * - memory clock lead at SS, extracted
     - 56.3 to 68.9 ps
     - 62.5 to 76.5 ps
   * - setup WNS at SS, flow constraints, extracted
     - +25.3 ps
     - +31.7 ps
   * - worst hold at FF
     - +8.3 ps
     - +8.4 ps
   * - router violations
     - 0
     - 0
   * - utilization (cells, taps and macros over the core)
     - 56.0%
     - 56.05%

Sign-off
--------

The verdict was SIGNOFF FAIL, on four groups, with one more open on the
pending list. The other 24 groups passed: lock, size, design, equiv,
placement, lvs, coverage, rtl, grid, bench, power, parasitics, electrical,
slack (96 of 96: func, bist, shift and capture at SS, TT and FF), corners,
macros, routing, gatesim (24 of 24), drc, mutants, exceptions (3 of 3),
constrained (33 of 33), clocks (32 of 32) and goals::

   FAIL  structure    4 of 6 items passed, 84 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
           fail unread_input: 59 unread inputs not listed under [[allow]] what = "unread_input": ...
   FAIL  crossings    3 of 6 items passed, 256 s
           fail unlisted/func: 275 crossings with no [[crossing]] entry: apb.req (apb_pclk) to regs.req_sync_stage.meta (clk), ...
   FAIL  ir           1 of 2 items passed, 2957 s
           fail drop/VDD: 3.769 % (at most 3), 26.4 mV at seg_store.collar_offset.ram.sram.macro (219.02, 124.416)
   PASS  routing      6 of 6 items passed, 3820 s
   PASS  drc          3 of 3 items passed, 5282 s
           note: 38463 markers lie in 11 rules that stock blocks break too, and are not judged
   OPEN  sdc          38 of 39 items passed, 7338 s
           fail period/capture: clk: 10 ns (at most 1.111, the design's target_ns, where no [[timing.clock]] gives its period_ns) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kembs_crs: run once with --record, and commit it
   figures: ... power_mw=133.97 period_ns=1.111 setup_slack_ns=0.043309 hold_slack_ns=0.008304 ...

The sdc item is the pending row on the capture period (the locked limits
give ``clk`` 10 ns in shift only). The record check needs a first run with
``--record``, which the next run makes.

The routing check passed. The markers that its first tiles had written on
the previous layout (run ``first_route``) were at tile edges: at a second
tile size none of them came back, and the check leaves such markers out.

Structure and crossings failed on the configuration, not on the design. The
scan lockup latch and the 59 inputs that the interface reserves or ignores
(``draw_data[127:99]``, ``apb_paddr[1:0]``, ``apb_pwdata[31:4]``) are now
listed with their reasons. The crossings are the APB handshake: the request
and acknowledge toggles through their synchronizers, the write data,
direction and address held from the request, and the read data and error
held from the acknowledge. They are listed as synchronisers and as data
qualified by them, with the core reset into the APB domain as a reset, and
in capture the paths that ``test_mode`` bypasses. Run again alone, both
groups passed (structure 7 of 7, crossings 13 of 13).

IR drop
-------

VDD dropped 3.77% and VSS 2.99%, against 3%. A map of the drop showed it in
the macro rows and the channels (11 to 24 mV), with the middle band at 4 to
9 mV. The currents that the check writes put the largest single-segment
drops near the segment store on M6 (10.3 mV) and M7 (11.7 mV): current
from the macros' M5 straps ran along M6 to the next M7 strap, and along M7
to the next M8 strap, each 21.6 um apart for a net. M7 and M8 now have a
strap of each net every 10.8 um. M7 carries 13.5% of the signal wiring
after this, and M8 is for power only.

.. list-table::
   :header-rows: 1

   * - static drop, sign-off
     - M7 and M8 every 21.6 um
     - every 10.8 um
   * - VDD
     - 3.77% (26.4 mV)
     - 1.88% (13.1 mV)
   * - VSS
     - 2.99%
     - 1.86% (13.0 mV)

The second column comes from the sign-off's ir check alone on a trial
layout with the denser grid, run outside ``build/``. The denser grid also
moved the memory clock leads, which the next run takes up.

Beside the sign-off
-------------------

The scan shift and capture simulation (16 chains of 833 and 834) and the
comparator check passed on this layout's netlist, and so did the Vt mix
(12.9% SLVT) and the utilization (56.05%). The whole sign-off was repeated
on the layout with both fixes (run ``final_route``).
