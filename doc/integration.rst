Kembs-CRS integration notes
===========================

Kembs-CRS is handed over as one hard block, ``kembs_crs``, of 290.52 x
146.34 um in ASAP7. The chip has eight of them, one in each graphics
processing cluster. This note says what the integrator gets and what the
block expects from the level above. The ports, the protocol and the
registers are specified in Kembs-CRS interface.

Hand-off views
--------------

``make views`` builds the views of the routed block into ``build/views/``
and checks them with ``scripts/check_views.py``. Each timing model, and the
abstract with the functional constraints, is written in a layout session of
its own by ``flow/views.tcl``. A session loads one corner only, reads the
extracted parasitics of the final layout and propagates the clocks.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kembs_crs.lef``
     - abstract with pins and obstructions
   * - ``kembs_crs_SS.lib``, ``kembs_crs_TT.lib``, ``kembs_crs_FF.lib``
     - port timing models in functional mode, one session a corner
   * - ``kembs_crs_func.sdc``
     - functional constraints of the flat block, written after the clock
       tree at SS
   * - ``kembs_crs.v``
     - routed netlist without filler cells
   * - ``kembs_crs.spef``
     - extracted parasitics
   * - ``kembs_crs.gds``
     - layout, with the standard cells as instances
   * - ``build/scan/chains.txt``
     - scan chain description (see Scan)

The SS model is at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at 0.77 V
and 0 C. The memories have one typical model, which serves every corner
with the 10% derate of the constraints, and there is one extraction, so the
three models share their parasitics and differ in the cells only. They are
written from ``constraints/views.sdc``, the functional mode without a
driving cell on ``clk`` and ``apb_pclk``, because the model would otherwise
count the clock port's driver into every arc.

``kembs_crs_func.sdc`` names inner register pins as the reference of the
port delays, so it applies to the flat netlist only. At the top, use the
Liberty models.

Layout
------

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the top must not route across the block. The signal pins lie on three
edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports
   * - west
     - M4, M6
     - draw port, prepass survivors, segments and credits
   * - east
     - M4, M6
     - attribute fetch (``af_*``)
   * - south
     - M5, M7
     - APB in the west part, ``clk`` and ``rst_n`` near the middle, then
       the test ports

``VDD`` and ``VSS`` are pins on M9, straps 1.6 um wide that run the height
of the block, each net every 21.6 um and the two nets 10.8 um apart. The top
lands its supply on these straps from above or continues them on M9. M8
carries the block's own mesh. The specification allows 3% of static IR drop
on each rail, and the block was checked against the whole of it fed at its
M9 pins. In a hierarchy the drops add, so the top must share that budget
out between its own grid and the block's.

Clocks and port budgets
-----------------------

The models cover functional mode only. ``test_mode`` and ``test_scan_en``
are held low and the collar select is held at functional. ``clk`` runs at
1,111 ps (900 MHz) with 33 ps of setup and 8 ps of hold uncertainty.
``apb_pclk`` runs at 10 ns and is asynchronous to ``clk``. Cell and net
delays carry a 5% derate each way.

The block was closed to the budgets below. Minimum delays are 0. Every
delay counts from the mean clock arrival at the block's registers, not from
the clock port. Data inputs are driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - draw port
     - ``draw_*``
     - ``clk``
     - 555
     - 555
   * - prepass
     - ``pp_*``
     - ``clk``
     - 445
     - 445
   * - attribute fetch
     - ``af_*``
     - ``clk``
     - 500
     - 500
   * - APB
     - ``apb_*``
     - ``apb_pclk``
     - 4,000
     - 4,000
   * - reset and test
     - ``rst_n``, ``test_*``
     - ``clk``
     - 444
     - 444

The models give the clock tree latency of both clocks, and the top's tree
must allow for it. The memories are clocked 60 to 80 ps ahead of the
registers that drive them, so the register tree starts one buffer after the
``clk`` port.

The model writer leaves out exceptions given with ``-to``, and the crossing
bounds between ``clk`` and ``apb_pclk`` are written that way. The models
therefore check ``rst_n`` and ``test_scan_in[0]`` against ``apb_pclk``,
although the block's constraints bound those crossings by one core period
and drop their hold. ``rst_n`` is asserted asynchronously and released
through synchronizers inside the block.

59 input bits have no load and so no arcs: ``draw_data[127:99]`` and
``apb_paddr[1:0]``, which the interface reserves or ignores, and
``apb_pwdata[31:4]``, since no register has a writable field there.

Scan
----

Scan runs with ``test_mode`` and ``test_scan_en`` high and ``clk`` and
``apb_pclk`` pulsed together at 100 MHz. There are 16 chains, from
``test_scan_in[i]`` to ``test_scan_out[i]``, of 833 or 834 flops, so one
load takes 834 shift cycles. Every scan flop has a QN output only and the
data inverts at each stage. Chain 0 starts with the 57 ``apb_pclk`` flops,
followed by a lockup latch on ``apb_pclk`` before its first ``clk`` flop.
In test mode the three reset synchronizers are bypassed, and their six
stages are the only flops outside the chains.

For capture, ``test_scan_en`` goes low and one clock domain is pulsed per
capture cycle, because the clocks are asynchronous in function and the
crossings between them are not timed as same-edge paths. Shifting never
writes a memory: the collars hold its enables low while ``test_scan_en`` is
high. In test mode every memory's read data is replaced by its collar's
write data register, so the logic after the memories, the BIST comparators
included, is controllable from the chains.

``make scan-shift`` traces the chains in the routed netlist and writes
their order to ``build/scan/chains.txt``, one line per flop with its
position, instance, clock and the inversion parity from ``test_scan_in``.
The first line of each chain gives its length and the parity from input to
output. The same run shifts random streams through every chain and checks
them against that description.

Memory test access
------------------

The memory test is started and read over APB, as the interface
specification describes in its sections Registers and Memory test. In short:

1. Write 1 to ``BIST`` (0x008) bit 0.
2. Poll ``BIST`` until bit 1 (done) or bit 2 (refused) is set. A start is
   refused when the block is not idle. The block drops its readies while
   the test runs.
3. Read ``BIST`` bit 3 (all macros passed) and ``BIST_FAIL`` (0x00C), one
   sticky bit per macro.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bits
     - macros
   * - 15:0
     - mask banks 0 to 15 (``fakeram_256x64``)
   * - 16, 17
     - descriptor queue, bits 63:0 and 127:64 (``fakeram7_128x64``)
   * - 18, 19
     - segment store, first primitive and index offset
       (``fakeram7_256x32``)

The march takes 2,572 cycles of ``clk`` from the start write (run by
``tests/bist/run.py``). The memory contents are undefined afterwards, which
the block tolerates because it writes every word before it reads it.
