Kembs-CRS integration notes
===========================

Kembs-CRS is handed over as one hard block, ``kembs_crs``, of 290.52 x
146.34 um in ASAP7. The chip has eight of them, one in each graphics
processing cluster. The ports, the protocol and the registers are specified
in Kembs-CRS interface. Here we cover the views of the block and what it
expects from the level above.

Hand-off views
--------------

``make views`` builds the views of the routed block into ``build/views/``
and checks them with ``scripts/check_views.py``. Each timing model, each
mode's constraints and the abstract are written in a layout session of their
own by ``flow/views.tcl``. A session loads one corner only, reads the
extracted parasitics of the final layout and propagates the clocks.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kembs_crs.lef``
     - abstract with pins and obstructions
   * - ``kembs_crs_SS.lib``, ``kembs_crs_TT.lib``, ``kembs_crs_FF.lib``
     - port timing models in functional mode, one session a corner
   * - ``kembs_crs_shift_SS.lib``, ``kembs_crs_shift_TT.lib``,
       ``kembs_crs_shift_FF.lib``
     - port timing models in scan shift
   * - ``kembs_crs_capture_SS.lib``, ``kembs_crs_capture_TT.lib``,
       ``kembs_crs_capture_FF.lib``
     - port timing models in scan capture
   * - ``kembs_crs_func.sdc``, ``kembs_crs_shift.sdc``,
       ``kembs_crs_capture.sdc``
     - constraints of the flat block in each mode, written after the clock
       tree at SS
   * - ``kembs_crs.v``
     - routed netlist without filler cells
   * - ``kembs_crs.spef``
     - extracted parasitics
   * - ``kembs_crs.gds``
     - layout, with the standard cells as instances
   * - ``kembs_crs.scan``
     - scan chain description, traced in the routed netlist (see Scan)

The abstract and the nine models are also kept in the repository under
``views/``. ``make views-commit`` copies them there once ``make views`` has
passed, and the sign-off compares the kept copies with a fresh build, so a
kept view that no longer matches the layout fails it. Their first line names
``make views`` as their generator and none of them carries a date, so two
builds from the same layout are equal byte for byte.

The checker holds the views to the layout and to Kembs-CRS interface. It
fails on any of the following.

* The abstract differs from the final DEF in size, or a pin in layer or
  place (0.5 um), or a pin lies on another edge or layer than the floorplan
  gives (see Layout).
* A routing layer from M1 to M9 is left open over the core rows or over any
  of the 20 macros.
* ``VDD`` or ``VSS`` lacks a pin shape for one of its M8 or M9 straps.
* A model of any mode is missing or has another library name than its file.
* An arc of a model names another clock than the port's in that mode (see
  Models of the test modes), a timed input lacks a setup or a hold check on
  one of its clocks, or a timed output lacks its clock-to-output arc. The
  timed ports are those with a delay in the mode's constraints, less the
  ports held by case analysis, which must have no arc at all.
* ``rst_n`` or ``apb_presetn`` has a setup or hold arc, or lacks recovery
  or removal on one of its clocks.
* A clock-to-output delay of a mode does not fall from SS to TT to FF.
* The scan description names an instance that the netlist lacks, puts a
  flop in two chains, or gives a chain a length other than its flop count.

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
     - APB in the west half, ``clk`` and ``rst_n`` in the middle third,
       then the test ports

``VDD`` and ``VSS`` are pins on M9 and M8. The M9 straps are 1.6 um wide
and run the height of the block, each net every 21.6 um and the two nets
10.8 um apart. The top lands its supply on these straps from above or
continues them on M9. The M8 straps of the block's own mesh are 1.6 um wide
and run across the block every 10.8 um for each net. They stop 2.4 to 11 um
short of the east and west edges, so the top can drop vias onto them but
cannot continue them. The grid itself was built with its pins on M9 only,
and the views session adds the M8 straps to the abstract.

The specification allows 3% of static IR drop on each rail, and the block
was checked against the whole of it fed at its M9 pins. In a hierarchy the
drops add, so the top must share that budget out between its own grid and
the block's.

Clocks and port budgets
-----------------------

The functional models hold ``test_mode`` and ``test_scan_en`` low and the
collar select at functional. The models of the test modes are described in
their own section below. ``clk`` runs at
1,111 ps (900 MHz) with 33 ps of setup and 8 ps of hold uncertainty.
``apb_pclk`` runs at 10 ns and is asynchronous to ``clk``. Cell and net
delays carry a 5% derate each way. The SS model is at 0.63 V and 100 C, TT
at 0.70 V and 25 C and FF at 0.77 V and 0 C. The memories have one typical
model, which serves every corner with a 10% derate, and there is one
extraction, so the three corners of a mode share their parasitics and
differ in the cells only.

The block was closed to the budgets below. Minimum delays are 0. Every
delay counts from the mean clock arrival at the block's registers, not from
the clock port. Data inputs are driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 10 fF. The functional models are written from
``constraints/views.sdc``, which puts no driving cell on ``clk`` and
``apb_pclk``, because the model would otherwise count the clock port's
driver into every arc.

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

Every arc of a port in the functional models names the clock of this table
and no other. The models give the clock tree latency of both clocks, and the top's
tree must allow for it. The memories are clocked 60 to 80 ps ahead of the
registers that drive them, so the register tree starts one buffer after the
``clk`` port.

The release of ``rst_n`` at the first stages of the core reset synchronizer
is checked by ``recovery_rising`` and ``removal_rising`` on ``clk``, and
that of ``apb_presetn`` at the APB reset synchronizer by the same pair on
``apb_pclk``. The model writer has no recovery or removal type and writes
these checks as setup and hold, so ``make views`` rewrites the timing type of
the arcs of these two pins with ``scripts/release_arcs.py`` as soon as each
model is written, and leaves every figure as it was. The ``rst_n`` checks
also cover the paths through the synchronizer's test bypass into the
synchronous resets, which carry data only with ``test_mode`` high. These
paths give the ``rst_n`` arcs fall constraints as well as rise constraints,
and a timer applies both.

* The assertion of either reset needs no timing of its own. The five
  handshake outputs fall with ``rst_n``, through the clear of the core reset
  synchronizer's second stage and one gate, without waiting for a ``clk``
  edge. The models have no arc for this path.
* A top that releases the reset from a flop in the block's own clock (the
  table's) must meet the arcs as they stand.
* A top that releases it from another clock, or from a pad, may cut the
  arcs with a false path to the block's reset pin, because the block
  synchronizes the release itself. The block then comes out of reset two or
  three edges of its clock later.

The block's own constraints bound the crossings between ``clk`` and
``apb_pclk`` with exceptions given with ``-to``, which the model writer
leaves out. Two port paths cross a clock and would then show up as checks
against the other clock, so ``constraints/views.sdc`` handles them
explicitly.

* With ``test_mode`` low, ``rst_n`` reaches the APB side only through the
  ``clk`` synchronizer. The path from the port through the test bypass into
  ``apb.core_reset_sync`` cannot be sensitized, so the recovery and removal
  checks of that synchronizer are disabled in the functional models.
* ``test_scan_in[0]`` feeds only the scan input of the first ``apb_pclk``
  flop of chain 0, which ``test_scan_en`` low deselects. It has no arc in
  the functional models. In the test modes it is sampled on ``apb_pclk``
  (see Models of the test modes).

``test_mode`` and ``test_scan_en`` have no arcs either, since the
functional models hold them by case analysis. The other 15 ``test_scan_in`` bits keep setup
and hold on ``clk``, which only matter in the test modes.

59 input bits have no load and so no arcs: ``draw_data[127:99]`` and
``apb_paddr[1:0]``, which the interface reserves or ignores, and
``apb_pwdata[31:4]``, since no register has a writable field there.

The mode constraints (``kembs_crs_func.sdc`` and the two of the test modes)
name inner register pins as the reference of the port delays, so they apply
to the flat netlist only. At the top, use the Liberty models.

Models of the test modes
------------------------

In shift and capture both clocks run at 10 ns in phase, and every port has
40% of the period (4,000 ps) as its input or output delay on its clock.
``test_mode`` is held high by case analysis in both test modes and low in
functional mode, so it is timed in no mode and has no arc in any model. The
top must treat it as a static pin. The models are written from
``constraints/views_shift.sdc`` and ``constraints/views_capture.sdc``, which
match the sign-off modes except that the clock ports have no driving cell.

.. list-table::
   :header-rows: 1

   * - mode
     - models (library name as file name)
     - held by case analysis
   * - functional
     - ``kembs_crs_SS``, ``kembs_crs_TT``, ``kembs_crs_FF``
     - ``test_mode`` and ``test_scan_en`` low, collar select at functional
   * - scan shift
     - ``kembs_crs_shift_SS``, ``kembs_crs_shift_TT``,
       ``kembs_crs_shift_FF``
     - ``test_mode`` and ``test_scan_en`` high
   * - scan capture
     - ``kembs_crs_capture_SS``, ``kembs_crs_capture_TT``,
       ``kembs_crs_capture_FF``
     - ``test_mode`` high

The model writer names as related pin the clock of the register that
captures a port, whatever clock the port's delay was given on. Most ports
keep the clock of the port budget table in every mode. The exceptions are
these, and the checker holds every model to them.

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
     - capture
   * - ``test_mode``
     - none
     - none
     - none
   * - ``test_scan_en``
     - none
     - none
     - setup and hold on ``clk`` and ``apb_pclk``
   * - ``test_scan_in[0]``
     - none
     - setup and hold on ``apb_pclk``
     - setup and hold on ``apb_pclk``
   * - ``rst_n``
     - recovery and removal on ``clk``
     - recovery and removal on ``clk`` and ``apb_pclk``
     - recovery and removal on ``clk`` and ``apb_pclk``

Chain 0 starts with 58 flops on ``apb_pclk``, so ``test_scan_in[0]`` is
checked on that clock. Because the clocks are in phase in both test modes,
the tester drives it with the other scan inputs. In capture, scan enable
reaches the scan flops of both domains, and its switch between shift and
capture must meet both sets of checks. With ``test_mode`` high the reset
synchronizers are bypassed, so ``rst_n`` reaches the APB side directly and
is checked on ``apb_pclk`` as well.

The capture constraints bound the crossings between the clocks with
exceptions given with ``-to``, and the model writer leaves them out (shift
has none). The arcs of ``test_scan_en`` and ``rst_n`` on ``apb_pclk`` are
therefore same-edge checks. Their setup and recovery checks fall on the next
10 ns edge, where the sign-off bounds the path to one period, and their hold
and removal checks are ones that the sign-off does not make. The models are
thus stricter than the block's own constraints, never looser.

Scan
----

Every flop is an ``SDFHx*`` scan flop except the six stages of the three
reset synchronizers. There are 16 chains, from ``test_scan_in[i]`` to
``test_scan_out[i]``, of 894 or 895 flops, so one load takes 895 shift
cycles. They hold the 14,232 registers and the 82 spare flops (see Spare
cells). The chains below are those of release 1.8, as
``build/views/kembs_crs.scan`` traces them in the routed netlist; a new
layout may change the lengths and the split of chain 0. Every scan flop has a QN output only, so the data inverts at each
stage.

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - clock segments
   * - 0
     - 895
     - flops 0 to 57 on ``apb_pclk``, lockup latch ``scan_lockup``, flops 58
       to 894 on ``clk``
   * - 1, 2, 4, 6, 8, 9, 10, 12, 14
     - 895
     - ``clk``
   * - 3, 5, 7, 11, 13, 15
     - 894
     - ``clk``

The lockup latch is a ``DLLx1_ASAP7_75t_R``, open while ``apb_pclk`` is low,
and takes no shift cycle. The flops outside the chains are
``core_reset.meta$_DFF_PN0_``, ``core_reset.stable$_DFF_PN0_``,
``apb_reset.meta$_DFF_PN0_``, ``apb_reset.stable$_DFF_PN0_``,
``apb.core_reset_sync.meta$_DFF_PP0_`` and
``apb.core_reset_sync.stable$_DFF_PP0_``.

A test runs as follows.

1. Hold ``test_mode`` high for the whole test, and ``rst_n`` and
   ``apb_presetn`` high. In test mode the reset synchronizers are bypassed,
   so a low reset port would reset the core or the APB side at once.
2. Shift with ``test_scan_en`` high, pulsing ``clk`` and ``apb_pclk``
   together, at 100 MHz or slower. Each test port has 40% of the 10 ns
   period as its budget on ``clk``, and ``test_scan_in[0]`` is sampled on
   ``apb_pclk``, which is pulsed in phase. The shift models time the test
   ports in this step (see Models of the test modes).
3. For each capture cycle, drive ``test_scan_en`` low and pulse either
   ``clk`` or ``apb_pclk``, never both. The crossings between the two
   domains are not timed as same-edge paths. The capture models time the
   switch of ``test_scan_en`` against both clocks.
4. Raise ``test_scan_en`` and shift out while the next pattern shifts in.

Scan enable reaches all 14,314 scan flops, the memory enables and the test
enable of each of the 1,836 clock gates through a buffer tree, which the
flow builds and times at 900 MHz. While it is high every clock gate is
open, so shifting reaches every flop whatever the gates' enables hold; in
capture the gates work as in func. The sign-off times it in capture mode
against the 10 ns clocks, with 40% of the period as the port's budget on
``clk``, and ``make scan-enable`` reads the tree at SS and FF on the routed
netlist. In the layout of release 1.8 the tree takes 79.6 to 363.6 ps
from the port to its 16,150 enable pins at SS, with a worst slew of 142.1
ps, and hold at those pins has 51.8 ps to spare at FF (run
``record_1_8``). The tester may change scan enable at any time after a
clock edge, so long as it settles at the port within 4 ns of that edge.

Shifting never writes a memory, because the collars hold its enables low
while ``test_mode`` and ``test_scan_en`` are both high. In test mode every
memory's read data is replaced by its collar's write data register, so the
logic after the memories, the BIST comparators included, is controllable
from the chains.

``kembs_crs.scan`` describes the chains. Its header repeats the protocol
and gives the checksum of the netlist it was traced in. Each chain opens
with one line of its ports, length and output parity (the number of
inversions from ``test_scan_in`` to ``test_scan_out``, modulo 2), then its
clock segments and lockup latch, then one line per flop in shift order. Flop
0 is next to the scan input, so it holds the last bit shifted in.

.. code-block:: text

   chain 0 in test_scan_in[0] out test_scan_out[0] length 895 output_parity 1
     segment apb_pclk flops 0 to 57
     lockup scan_lockup DLLx1_ASAP7_75t_R clock apb_pclk after flop 57
     segment clk flops 58 to 894
     flop 0 apb.ack_sync_stage.meta$_DFF_P_ apb_pclk

``make scan-shift`` traces the same chains with ``scripts/scan_chains.py``
and shifts random streams through every one of them in the simulator.

Spare cells
-----------

From release 1.3 the block carries 41 groups of spare cells for a change of
function in the metal layers alone. Each group holds two
``SDFHx1_ASAP7_75t_R`` flops, two ``NAND2x1``, two ``NOR2x1``, one each of
``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``OAI22x1``, two ``INVx1``, a
``BUFx2``, a ``BUFx4`` (all RVT) and a ``TIELOx1`` that holds every input of
the group low. The outputs are open. Every instance is named
``spare_gNN_ROLE`` (for example ``spare_g07_nand1``), and the group's tie
net is ``spare_gNN_low``. The plan (Floorplan, Spare cells) gives the grid
and the reach from any logic cell to its nearest group.

The spare flops are clocked by ``clk`` through the register tree and sit in
the scan chains like the registers, with their scan enable on
``test_scan_en``. Their data input is tied low, so each captures 0 in a
scan test. ``kembs_crs.scan`` lists them in their chains under their own
names, so pattern generation can take them as constant flops. A change that
takes one reconnects its data input and output in metal and leaves its
clock and scan connections as they are.

Release 1.4 makes the ``CONTROL`` register (Kembs-CRS interface, Full
replay) from 16 of the spare cells, and leaves the layout otherwise as in
release 1.3. The flop ``spare_g31_flop0`` holds ``FULL_REPLAY``. It stays in
chain 0 at its place, but its data input now comes from logic, so pattern
generation must take it as an ordinary register from this release on. The
gates used are ``spare_g31`` NAND2, NOR2, INV (both of each), AOI21,
OAI21, AOI22 and OAI22, ``spare_g03`` INV (both), NOR2 (one) and OAI21, and
``spare_g11`` NAND2 (one). The other 599 spare cells, 81 of the flops among
them, are free as before. The views of release 1.4 are kept in
``views/eco``. They differ from release 1.3's in the minimum period of
``apb_pclk``, which the new address decode lengthens (748 ps at SS against
652, 374 ps at FF against 337), by under 2 ps in the release arcs of
``rst_n``, and by a few hundredths of a femtofarad or picosecond elsewhere.

Memory test access
------------------

The memory test runs March C- on all 20 macros at once and is started and
read over APB alone. The registers lie at byte addresses on ``apb_paddr``
(bits 1:0 are ignored). Both live in the core domain, so each access takes a
few cycles of both clocks and ends with ``apb_pslverr`` while the core is
in reset.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bit
     - read
     - write
   * - 0x008
     - ``BIST``
     - 0
     - busy
     - 1 starts the test
   * -
     -
     - 1
     - done
     -
   * -
     -
     - 2
     - refused
     -
   * -
     -
     - 3
     - all macros passed, valid with done
     -
   * - 0x00C
     - ``BIST_FAIL``
     - 19:0
     - sticky fail bit per macro
     - ignored
   * - 0x010
     - ``STATUS``
     - 0, 1
     - block idle, ports held for the test
     - ignored

A tester needs only the clocks, the APB port and the resets. With
``test_mode`` and ``test_scan_en`` low and both resets released, it runs
these steps.

1. Keep ``draw_valid``, ``pp_surv_valid`` and ``pp_seg_valid`` low. After a
   core reset the block is idle.
2. Write 0x1 to 0x008. The core clears done and refused, drops
   ``draw_ready``, ``pp_surv_ready`` and ``pp_seg_ready`` and sets
   ``STATUS`` bit 1. The fail bits are cleared when the march starts.
3. Poll 0x008 until bit 1 or bit 2 is set.
4. If bit 2 is set, the start was refused. After holding the ports for
   four cycles the core still found a transfer in a port register or write
   buffer, a queued descriptor, a draw in the window, an output beat or an
   unreturned credit, and raised the readies again without losing a
   transfer. Let the traffic drain and go back to step 2.
5. If bit 1 is set, read bit 3 (all passed) and then 0x00C.

A start written while the test runs, or while a start is being decided, is
ignored. The interface specification bounds the test at 2,600 cycles of
``clk``. On the routed netlist the readies were held for 2,570 cycles, and
the poll saw done 2,657 cycles after the start write, a figure that includes
the APB handshake and the poll interval. The memory contents are undefined
afterwards, which the block tolerates because it writes every word before it
reads it.

Each fail bit names one macro. The instances are those of the routed
netlist.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - macro
     - instance
   * - 0 to 15
     - mask bank 0 to 15 (``fakeram_256x64``)
     - ``mask_store.banks[N].collar.ram.sram.macro``, with ``N`` the bit
   * - 16
     - descriptor queue, bits 63:0 (``fakeram7_128x64``)
     - ``desc_queue.collar_low.ram.sram.macro``
   * - 17
     - descriptor queue, bits 127:64 (``fakeram7_128x64``)
     - ``desc_queue.collar_high.ram.sram.macro``
   * - 18
     - segment store, first primitive (``fakeram7_256x32``)
     - ``seg_store.collar_prim.ram.sram.macro``
   * - 19
     - segment store, index offset (``fakeram7_256x32``)
     - ``seg_store.collar_offset.ram.sram.macro``

The 128-word macros are tested on addresses 0 to 127 only. ``make
memory-test-netlist`` runs one clean march and one stuck cell in each macro
on the routed netlist through these same steps, and each stuck cell sets
exactly the bit of this table.
