Memory clock leads at FF on the release 1.2 layout
==================================================

Run ``leads_ff_1_2`` reads the memory clock leads of the routed release 1.2
layout (``build/final``, netlist sha256 ``0bfb9b784060b25f...``, extraction
``e9894fc549ea8e3e...``) at SS and, for the first time from the extraction,
at FF. Until now the FF lead came only from the layout stages' own reading,
where both corners share one timer session. ``make memory-leads`` now starts
three timer sessions, each with the libraries of one corner only. The first
two read the 20 leads at SS and at FF with the implementation constraints, as
the SS reading always did. The third reads hold at every macro input pin at
FF in functional mode (``constraints/func.sdc``, with its 5% derates), and
counts the hold buffers ahead of those pins. The fast libraries are the slow
ones with ``_SS_`` replaced by ``_FF_``, and the memories' single view serves
both corners.

::

   make memory-leads LEADS_LOG_DIR=/var/cache/leads_work/leads_ff_1_2    # 46.9 s

The check passed. It judges the SS leads against 60 to 80 ps as before. The
plan gives the FF lead no window, because hold buffers cover whatever a small
lead leaves, so the check prints the FF leads and judges the hold slack at
the macro inputs instead. That slack must be at least 5 ps, because the
constraints derate the memories' delays but not their hold check, so the
timer takes the typical 50 ps where the plan counts 55 ps.

.. list-table::
   :header-rows: 1

   * - memory
     - collar registers
     - lead at SS (ps)
     - lead at FF (ps)
     - worst hold at FF (ps)
   * - ``desc_queue.collar_high``
     - 71
     - 67.7
     - 37.2
     - 13.8
   * - ``desc_queue.collar_low``
     - 71
     - 71.9
     - 38.7
     - 15.7
   * - ``mask_store.banks[0]``
     - 72
     - 66.9
     - 33.9
     - 12.3
   * - ``mask_store.banks[1]``
     - 72
     - 66.5
     - 36.0
     - 12.7
   * - ``mask_store.banks[2]``
     - 72
     - 74.4
     - 40.4
     - 13.2
   * - ``mask_store.banks[3]``
     - 72
     - 73.6
     - 40.2
     - 14.8
   * - ``mask_store.banks[4]``
     - 72
     - 73.0
     - 41.1
     - 19.4
   * - ``mask_store.banks[5]``
     - 72
     - 72.3
     - 40.5
     - 17.5
   * - ``mask_store.banks[6]``
     - 72
     - 76.7
     - 43.0
     - 16.9
   * - ``mask_store.banks[7]``
     - 72
     - 75.2
     - 41.6
     - 14.6
   * - ``mask_store.banks[8]``
     - 72
     - 69.3
     - 36.3
     - 12.9
   * - ``mask_store.banks[9]``
     - 72
     - 69.4
     - 36.1
     - 14.2
   * - ``mask_store.banks[10]``
     - 72
     - 71.4
     - 36.6
     - 12.5
   * - ``mask_store.banks[11]``
     - 72
     - 72.6
     - 37.2
     - 12.4
   * - ``mask_store.banks[12]``
     - 72
     - 68.5
     - 38.7
     - 17.5
   * - ``mask_store.banks[13]``
     - 72
     - 70.5
     - 39.7
     - 18.5
   * - ``mask_store.banks[14]``
     - 72
     - 70.4
     - 38.2
     - 14.7
   * - ``mask_store.banks[15]``
     - 72
     - 72.6
     - 40.3
     - 17.5
   * - ``seg_store.collar_offset``
     - 40
     - 67.7
     - 36.4
     - 16.5
   * - ``seg_store.collar_prim``
     - 40
     - 68.0
     - 36.9
     - 19.8
   * - all 20
     -
     - 66.5 to 76.7
     - 33.9 to 43.0
     - 12.3

The SS leads are those of the previous reading to the tenth. The FF leads lie
0 to 0.8 ps under the final layout stage's own FF figures for the same
memories, and 7 to 10 ps above the 24 to 36 ps that the plan had estimated. All
1,414 macro input pins meet hold at FF. The worst is write-data bit 4 of mask
bank 0, at +12.3 ps as the timer reads it and +7.3 ps against 55 ps. The
register and memory trees part at the clock port, so the path gets no common
path credit. Timed once more with the derates set to 1, the same path had
+28.9 ps, so the derates take 16.6 ps of it, 13.5 ps on the two clocks. The
plan's hold budget now carries this path step by step.

The netlist has 1,456 hold buffers, all named ``hold`` and a number by the
hold repair. Walking back from each macro input pin through buffers finds 18
of them, two on each of nine write-data pins of mask bank 11 (bits 0, 2, 3,
5, 8, 9, 10, 13 and 15). They are in the global-route layout and not in the
clock-tree one. Those pins have 29.9 to 32.2 ps. We timed three of them
(bits 2, 10 and 15) once more. Their collar flops are ``SDFHx1`` driving the
pin alone and switch in 39 to 41 ps, where the worst pin's ``SDFHx2`` takes
53 ps into three loads, and the two buffers add 32.2 to 32.9 ps. Without the
buffers those pins would be left at about 0 ps as the timer reads them, so
the buffers are still needed. The same walk also passes 40 buffers of the
timing repair (``rebuffer``) and 6 of the slew repair (``load_slew``), which
are not counted.

Failing inputs
--------------

Sign-off fault ``memory_lead_bypassed`` ties the clock pin of mask bank 0's
macro to the clock of a collar register. On a copy of the netlist made by
its own command with ``--out`` pointing outside the build, ``make
memory-leads THREADS=1 LEADS_NETLIST=... LEADS_LOG_DIR=...`` printed, in
52 s::

   memory leads FAIL: mask_store.banks[0].collar.ram.sram.macro leads by -13.8 ps at SS; hold at the memory inputs -26.0 ps at FF, under 5 ps, logs in /var/cache/leads_work/bypassed

The bank then leads by -5.5 ps at FF. For a bad input that only the FF
reading sees, we tied the macro write enable of mask bank 0 to 0 in another
copy::

   python3 tests/faults/tie_pin.py build/final/kembs_crs.v 'mask_store.banks[0].collar.ram.sram.macro' we_in 0 --out /var/cache/leads_work/we_tied.v
   make memory-leads THREADS=1 LEADS_NETLIST=/var/cache/leads_work/we_tied.v LEADS_LOG_DIR=/var/cache/leads_work/we_tied

The leads at SS and FF all read as before, and the hold session stopped at
the untimed pin (``no hold slack at mask_store.banks[0].collar.ram.sram.macro/we_in``).
The check printed, after 60 s::

   memory leads FAIL: hold at FF: timer exit status 1; 0 hold lines and 0 hold buffer lines at FF, expected one of each; hold read at 2 memories, leads at 20, logs in /var/cache/leads_work/we_tied

Fed timer output with one FF lead line doubled, or with a lead that does not
parse, the check failed with ``read twice at FF`` and ``FF line not
understood``, and with no timer at all it failed with ``timer not found``.

Not checked
-----------

Hold at the macro inputs was read in functional mode only, not in bist,
shift or capture, and at FF only. The macros' single typical view stands in
for both corners, so every figure that rests on the macro's own timing is an
estimate. The slack of mask bank 11's nine pins without their hold buffers
is estimated from the buffers' delays, not timed on a layout without them. We
did not compare the figures with sign-off's timer.
