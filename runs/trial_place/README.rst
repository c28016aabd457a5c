Trial placement with stitched scan chains
=========================================

.. image:: layout.png
   :width: 900

The design at ``WINDOW`` = 32, run through synthesis, floorplan, power grid,
scan swap, global placement with scan stitching and timing repair
(``make repair``), on commit 2424a47 with the flow changes below still in the
working tree. The picture shows the repaired placement. Cells are green, the
20 macros grey and the signal pins are yellow ticks on the die edge. It was
drawn by ``make picture STAGE=repair`` (``scripts/layout_picture.py``).

Equivalence
-----------

The proof of the placed netlist against the RTL had ended without an answer.
It paired registers one to one, and 239 points in ``desc_side.head_words`` and
``desc_side.head_stamp`` differed, each with an open net among its leaves.
Those points are the reads past the end of the descriptor side table. At
``WINDOW`` = 32 the table holds 98 entries, so a 7-bit read pointer can name
30 entries that do not exist. The RTL gives x there and the netlist some
entry. With the reference's x taken as a free input, no netlist can agree,
so these were never scan faults. The read pointer wraps at the last entry,
so the x is never reached in operation. The testbench confirms it on the
placed netlist. All 12 runs passed in Verilator with the kit's cell models
and ``test_scan_en`` low (``BENCH_DESIGN`` of ``scripts/bench.sh``), in
7.4 minutes after a build of 52 minutes.

::

   test=memtest,seed=9        PASS      8118 cycles   48.5 s  bist_cycles 2570
   test=workload,seed=12      PASS      4067 cycles   24.9 s  prims_per_cycle 3.979 culled_prims_per_cycle 128.0
   12 passed, 0 failed

The two registers without a partner were the lockup latch, which the layout
adds, and ``scoreboard.retired_count[6]``, which is constant at this window
size because at most 32 draws retire in a cycle.

The proof now compares the repaired netlist with the flat reference as a
replacement, with free registers, so the latch and the constant bit need no
partner, and an x of the reference may take any value. Scan enable is held
low. To show that a fault in the swap is still caught, the data pin of
``desc_side.head_words[0]`` was tied to its own output in a copy of the
netlist, as if the enable multiplexer had been lost. That copy failed as not
equivalent (exit 1) after 5.5 minutes.

::

   No difference was found.
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not
   paired one to one), assuming inputs held at constants: test_scan_en=0

Scan stitching
--------------

The tied scan outputs had kept the 16 port buffers that global placement put
on them, with no load once the chains were connected. The stitch now removes
such buffers, and the tie cell where nothing else reads it. The lockup latch
was created without a location and ended at the die's corner. It is now
placed beside the last APB flop before legalization.

::

   scan swap: 13338 flops
   scan swap: 6 flops without scan, the reset synchronizers' own
   scan chain 0: 834 flops, 57 on apb_pclk ahead of the lockup latch
   scan chain 15: 833 flops

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - equivalence
     - no answer (exit 2), 239 points failing
     - equivalent (exit 0), 34 s at four threads
   * - scan-out port buffers without load
     - 16
     - 0
   * - lockup latch location
     - (1.19, 1.08) um, die corner
     - (23.11, 2.16) um, beside the APB flops
   * - chains
     - 16, 833 to 834 flops
     - 16, 833 to 834 flops

Figures
-------

Timing is at the slow corner with ideal clocks and parasitics estimated from
the placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS after placement, flow constraints
     - -242.0 ps
   * - setup WNS and TNS after repair, flow constraints
     - +39.6 ps, 0 ps
   * - setup WNS after repair, func and bist
     - +57.1 ps
   * - setup WNS after repair, shift and capture
     - +4,836 ps
   * - worst hold or removal after repair, every mode
     - -23.5 ps
   * - global placement overflow
     - 0.099
   * - placed cells (taps aside), registers
     - 66,108, 13,345
   * - utilization (cells and macros over core)
     - 58.4%
   * - design area
     - 22,951 um2

The worst paths are the removal check of ``apb_presetn`` at its reset
synchronizer (-23.5 ps), the APB inputs into their port registers (-6.6 ps)
and one scan input (-6.1 ps). Hold is not repaired before the clock tree, so
these are expected here.

Not checked
-----------

The layout was not routed, so there is no DRC count, and there is no clock
tree, so hold and the macro clock lead are open. The placed cell count is
well above the 51,000 of the plan even at the smallest window. The
gate-level runs used the placement from before the stitch changes above and
were not repeated on the repaired netlist, which the equivalence proof
covers.
