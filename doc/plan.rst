Kembs-CRS plan
==============

Kembs-CRS is the cull-result replay sequencer of one graphics processing
cluster. The front end sends every draw, in API order, both to the position
prepass and to us. The prepass culls every primitive of every instance and
sends back one verdict bit per primitive per instance, packed in 64-bit
survivor words, in any draw order. We queue the draws, collect their masks,
retire the draws strictly in API order, and turn each surviving primitive
into three 32-bit index-buffer offsets and a 16-bit instance ID for attribute
fetch, up to four primitives a cycle. Freed mask space goes back to the
prepass as credits.

The block is one flat level, ``kembs_crs``, in ASAP7 at 900 MHz (period
1.111 ns) at the SS corner (0.63 V, 100 C). It was estimated at about 51,000
placed cells and places 56,360 as of release 1.2 (section Units), with 20
SRAM macros, memory BIST and full scan. Module names start with
``crs_``. The ports and registers are specified bit by bit in Kembs-CRS
interface, and the signals between units in Kembs-CRS unit interfaces. This
document is the specification of the block as a whole, with its floorplan and
clocking.

Draw flow
---------

A draw descriptor arrives on the draw port and is written into the
descriptor queue. At the same time its epoch stamp, its expected word count
and its topology go into a side table in flops. When a window slot is free
the draw moves from the side table into the scoreboard, which then waits for
the draw to become complete.

The prepass meanwhile culls the same draw and sends its survivor words on the
survivor port, each with the draw's tag, a ring address and the epoch it
culled under. The words are written into the mask ring, and the scoreboard
counts them at the bank write. Strip and fan draws also send segment records,
which go into the segment store.

Retire selection looks at the draws from the retire head onward and retires
them strictly in order. A complete draw with no survivor that does not
replay retires without touching the expansion. Any other draw is issued to
the expansion. The replay unit reads its descriptor and its mask two words a
cycle into a pair buffer, and drops each word pair without survivors as it
lands. The compress picks out up to four surviving
primitives a cycle, the four expansion lanes compute their offsets and
instance IDs, and the output stage sends them to attribute fetch as one
512-bit beat.

As an example, take a list draw of 12 primitives and 300 instances. Its
stride is 16 verdicts, so four instances share a 64-bit word and the mask is
75 words long. If a tenth of the primitives survive, the draw sends 360
primitives in 90 beats. Its 75 words go back to the prepass as credits once
their read data has reached the pair buffer and every older word has gone
back, and its tag goes back when its last primitive leaves the expansion.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - held in
   * - in-flight window (``WINDOW``)
     - 32 draws (planned at 48, accepted from 32 to 64)
     - flops
   * - descriptor queue
     - 128 descriptors of 128 bits
     - two ``fakeram7_128x64``, each holding one half of every descriptor
   * - descriptor side table
     - 128 entries of 23 bits (epoch 8, expected words 13, topology 2)
     - flops
   * - mask ring
     - 4,096 words of 64 bits, 262,144 verdicts
     - sixteen ``fakeram_256x64``, bank selected by ring address bits 3:0
   * - segment store
     - 256 records of 64 bits
     - two ``fakeram7_256x32``, first primitive in one, index offset in the
       other
   * - pair buffer
     - 6 entries of two words
     - flops
   * - segment walk buffer
     - 8 records
     - flops
   * - draw tag
     - 6 bits
     -
   * - epoch
     - 8 bits
     -

The widths follow from these sizes. A tag of 6 bits covers a window of up to
64 draws, so the tag width does not change with ``WINDOW``. The ring holds
16 x 256 = 4,096 words, so a ring address has 12 bits, and a word count or a
word credit from 0 to 4,096 needs 13. A draw of at most 4,096 words holds at
most 4,096 x 64 = 262,144 verdicts, which bounds ``prim_count``. The queue
index has 7 bits and the segment index 8, and segment credits from 0 to 256
need 9. An 8-bit epoch is enough because the intake never lets the epoch run
255 or more ahead of the oldest draw not yet retired (see Prepass protocol
below), so all epochs in flight are distinct.

The window fill needs each draw's epoch stamp, expected word count and
topology, so these sit in the side table and the fill never reads the
macros. That leaves the queue with two accesses per draw, the intake write
and the expansion read.

Window size
~~~~~~~~~~~

``WINDOW`` is the sizing parameter of the block. It is set at the first
synthesis, within 32 to 64, to bring the placed cell count (fill, tap and
decap cells aside) nearest 51,000. It changes mainly the scoreboard and the
side table. Before synthesis we estimated 167 cells an entry; the first
synthesis measured about 385 (60,560 cells at 32 entries against 66,724 at
48), so every setting in the range lies above 51,000 and ``WINDOW`` is 32.
The tag stays 6 bits wide whatever ``WINDOW`` is, and the queue, ring and
segment store do not change.

Units
-----


.. list-table::
   :header-rows: 1

   * - module
     - job
     - cells estimated before synthesis
     - registers at the first synthesis
   * - ``crs_draw_intake``
     - draw port, epoch counter, stamping, marker hold-back, error checks
     - 800
     - 349
   * - ``crs_desc_queue``
     - the two 128x64 macros, one access a cycle, expansion read ahead of
       intake write
     - 900
     - 152
   * - ``crs_desc_side``
     - side table, a queue in flops written at intake
     - 4,200
     - 2,299
   * - ``crs_window_fill``
     - moves queued draws from the side table into free window slots
       without reading the macros
     - 600
     - 32
   * - ``crs_surv_intake``
     - survivor port and write buffer, which waits on a bank conflict
     - 800
     - 184
   * - ``crs_mask_store``
     - the 16 banks, their collars and the read crossbar, one write and two
       reads a cycle
     - 4,500
     - 1,220
   * - ``crs_seg_intake``, ``crs_seg_store``
     - segment port and ring
     - 900
     - 240
   * - ``crs_scoreboard``
     - ``WINDOW`` entries of expected, written and non-zero words, epochs
       and flags, and the retire selection
     - 8,000
     - 3,233
   * - ``crs_replay``
     - reads the descriptor and word pairs of the issued draw into the six-
       entry pair buffer, and replays in full
     - 2,300
     - 1,613
   * - ``crs_seg_walk``
     - fetches the records of strip and fan draws into an eight-record
       buffer, which holds a draw of up to eight records whole and keeps
       records 0 to 2 of a longer draw resident for every instance
     - 1,200
     - 579
   * - ``crs_compress``
     - up to four surviving primitives a cycle from the current pair and
       the first three pairs of the pair buffer
     - 4,000
     - 978
   * - ``crs_expand``, ``crs_expand_lane`` (4)
     - offsets for lists, strips and fans, and instance IDs
     - 6,000
     - 1,086
   * - ``crs_output``
     - 512-bit beat with a skid buffer
     - 2,000
     - 1,038
   * - ``crs_credit``
     - credit beats
     - 300
     - 63
   * - ``crs_apb`` (apb_pclk), ``crs_regs`` (clk)
     - APB slave, request and acknowledge handshake, control, status and
       counters
     - 1,500
     - 237
   * - ``crs_mbist``, ``crs_mbist_collar`` (20)
     - march engine, and the collars (counted with their stores)
     - 5,000
     - 37
   * - wrappers
     - ``crs_sram_256x64``, ``crs_sram_128x64``, ``crs_sram_256x32``,
       ``crs_clock_gate``, ``crs_sync``, ``crs_reset_sync``,
       ``crs_test_bypass``
     -
     -

The estimates sum to about 43,000 cells before scan, the clock tree and
repair, for WINDOW = 48. The first synthesis, at WINDOW = 32, gave 60,204
cells with 13,344 registers (register counts by unit above, from the
register names of the flat netlist; the combinational cells are not
attributed to units). The placed and repaired design has 65,562 cells, taps
aside. About 15,700 of them are inverters: every flop of the kit has an
inverting output only, and synthesis keeps each register's polarity so that
the equivalence and register checks can pair it with the RTL, so a reader of
a register's true value needs an inverter. The scoreboard costs about 385
cells an entry, so WINDOW = 48 gave 66,724 cells at synthesis. WINDOW is
therefore 32, the end of the accepted range nearest the 51,000 estimate, and
the block stayed about 29% over it up to release 1.1 (69,867 routed cells).

Release 1.2 measured size. The cell account of release 1.1 found 9,790 of
its 13,633 registers holding their value through a select that reads them
back, since the kit has no flop with a load enable, with 5,453 inverters
that only feed those selects. Synthesis now puts a clock gate in front of
the registers that share a load enable (section Clocks, resets and
modes), and runs at its highest effort. The routed design of release 1.2
has 56,360 logic cells (taps and fill aside), 46,862 of them from
synthesis, 10.5% over the estimate:

* 13,633 registers (13,626 scan flops) and 1,744 clock gates, which the
  estimate of 43,000 cells before scan did not count in full: the
  scoreboard's 32 entries alone hold 3,392 register bits;
* 15,879 multiplexing cells (AO, AOI, OA and OAI families), of which 1,296
  are still hold-loop selects of registers whose enable is not gated;
* 9,462 inverters, most of them after a register (the kit's flops have an
  inverting output only and synthesis keeps each register's polarity);
* 4,676 buffers from the layout: 845 at the ports, 2,375 for timing and
  load, 1,456 for hold, most of those on shift paths between registers
  behind different gates;
* the scoreboard at 319 cells an entry against 167 estimated: each
  entry keeps four counters with their sums made ahead of the late word
  and record writes (``owed``, ``nonzero_words``, ``seg_count``,
  ``seg_dropped``), which the estimate did not foresee.

The per-unit counts and classes are in ``runs/release_1_2.rst``.

Retire selection is the hardest unit and is written first. In one cycle it
looks from the head across the window, retires every complete draw ahead of
the first draw that needs the expansion, issues that draw if it is complete
and the expansion can take it, and moves the head. It is a rotating
find-first over ``WINDOW`` bits and a ``WINDOW``-to-1 multiplexer.

Latency and throughput
----------------------

A complete draw that becomes the retire head at one clock edge has its first
primitive in the output register nine edges later, when no other draw is in
the expansion and ``af_ready`` is high. The read request must come from a
flop, because the ready of a macro write port depends on it in the same
cycle, so the replay registers the request before the collars take it.

.. list-table::
   :header-rows: 1

   * - edge
     - loaded at that edge
   * - 0
     - the draw becomes the retire head
   * - 1
     - retire selection issues it, and the replay's request register takes
       the descriptor address and the first word pair
   * - 2
     - collar input registers
   * - 3
     - the macros sample the request
   * - 4
     - read data through the crossbar into the pair buffer, and the
       descriptor into the replay
   * - 5, 6
     - compress
   * - 7, 8
     - expansion
   * - 9
     - output register, ``af_valid`` high

The count has no spare cycle. For a strip or fan the walk fetches the
records from the moment the draw completes, and the bound holds when the
first four survivors lie in the first three records of the draw. Each record
further on adds one cycle. The interface specification states this rule.

Throughput is four surviving primitives a cycle in steady state. Four
limits apply, and the interface specification states them for verification.

* Small draws. The queue port serves one access a cycle and each draw needs
  two (intake write and expansion read), so in steady state one draw passes
  every two cycles at most. A draw of ``n`` survivors then delivers ``n / 2``
  primitives a cycle, and full rate needs eight survivors or more. Draws of
  four survivors run at two a cycle.
* Segments. The segment store gives one record a cycle, so strips and fans
  reach four a cycle only when their segments hold four primitives or more
  on average. A strip of two-triangle segments whose records are all stored
  runs at two a cycle. The walk buffer holds eight records and serves every
  instance of a draw of eight records or fewer from one read.
* Streamed records. The segment store is single-port, and a record write
  from the segment port waits behind a walk read. Every record is written
  once and read at least once, so while records arrive as fast as earlier
  draws are walked, a strip or fan gets one record every two cycles. This is
  the limit of the required macros.
* Culled stretches. The mask is walked two words a cycle, 128 verdicts. When
  ``prim_count`` is a multiple of 64 every verdict is a primitive, so a fully
  culled stretch skips 128 primitives a cycle. Otherwise the unused bits of
  each stride are walked too. The stride is less than twice ``prim_count``,
  so at least 64 primitives pass a cycle (33 primitives in a stride of 64
  skip 66 a cycle).

The pair buffer has six entries. An entry is taken when its read issues. A
pair without survivors frees it again at landing and never reaches the
compress. A pair with survivors holds it until the compress moves past it,
for five cycles (three from issue to landing, two in the compress window).
One pair a cycle therefore needs five entries. The sixth keeps the rate if
the crossbar ever gains a register stage. With four entries, alternating
pairs of 2 and 6 survivors would reach only 4 x 4 / 5 = 3.2 primitives a
cycle.

Every pair that reaches the compress holds a survivor, so a group of four
survivors never spans more than four pairs: the rest of the current pair,
the head of the buffer and the two entries behind it. The deeper a pair
lies, the fewer survivors it can add (three from the head, two from the
entry behind it and one from the entry after that). A draw of pairs holding
1, 1, 1 and 13 survivors therefore goes out in four beats of four, and a
draw whose only survivors lie in its fifth pair loses no cycle to the four
empty pairs ahead of it.

Prepass protocol
----------------

The ordering and replay rules between the prepass and us are a main job of
the block, so they are model-checked before the scoreboard RTL is written (see
Verification). In order:

1. Tags. Draw ``k``, counting descriptors since reset and not markers, has
   tag ``k mod WINDOW``. After reset the prepass holds ``WINDOW`` tag
   credits, 4,096 word credits and 256 segment credits. It takes a tag credit
   when it starts a draw and sends words and records only for tags it holds.
2. Mask ring and stride. Each instance of a draw takes a stride of verdict
   bits, ``prim_count`` rounded up to a power of two up to 64 and to a
   multiple of 64 above. Instance and primitive then follow from a verdict's
   position by shifts and masks, and at least half of every stride is used.
   Every draw takes ``max(1, ceil(inst_count * stride / 64))`` words, so an
   empty draw (no primitives or no instances) still takes exactly one word,
   which the prepass sends as zero. The prepass allocates each draw's words
   contiguously in ring order and spends their credits before sending any of
   them. Words of different draws, and words of one draw, may arrive in any
   order. No draw exceeds 4,096 words, because the front end splits larger
   ones.
3. Segments. A strip or fan draw that is not empty sends 1 to 256 segment
   records, in API order of draws and in primitive order within a draw, the
   last marked with ``pp_seg_last``. The store fills in arrival order. List
   draws and empty draws send none.
4. Epoch and hold-back. Each marker advances the epoch by one. We stamp each
   draw with the epoch in force at its place in the draw stream. The intake
   holds back a marker while accepting it would put the epoch 255 or more
   ahead of the oldest unretired draw's stamp. If any word of a draw carries
   an epoch other than its stamp, the draw replays in full (every primitive
   of every instance), after all of its words have been written. Empty draws
   never replay.
5. Completion. A draw is complete when its descriptor is in the window, all
   of its words have been written into their banks (counted at the bank
   write, not at the port), and, for a strip or fan, its last record has
   been written. Since every draw has at least one word, completion proves
   that the prepass has started the draw and taken its tag.
6. Credits. Word credits go back strictly in ring order, behind a release
   pointer that passes only words whose read data has landed in the pair
   buffer. The words of a draw that retires without expansion, or replays in
   full, go back when the pointer reaches them, never earlier, because an
   older draw may still be reading below them. A draw's tag and its segment
   credits go back together, in API order, when its last primitive leaves
   the expansion or when it retires without expansion. One credit beat a
   cycle may carry words, a tag and records together.

The protocol cannot deadlock. The prepass works only on draws whose tags it
holds, so at most ``WINDOW`` draws (64 at most) lie between the retire head
and the newest draw with words in flight. Their descriptors always fit in the
128-entry queue, so the draw port never waits on the prepass and the survivor
port never waits on the front end. A bank write waits only on a read of the
same bank in the same cycle, and a read issues only into a free pair buffer
entry.

Memories and collars
--------------------

Each of the 20 macros sits in a ``crs_sram_*`` wrapper inside a
``crs_mbist_collar``.

* On the input side a functional or BIST multiplexer feeds registers that
  drive the macro pins directly, so every macro input comes from a scan flop
  and the logic ahead of it is observed by those flops. With ``test_mode``
  and ``test_scan_en`` both high, ``ce_in`` and ``we_in`` are held low, so
  shifting never writes a macro.
* On the output side, in test mode, a bypass multiplexer puts the collar's
  write-data register in place of ``rd_out``, so the logic after the macro
  is controllable in scan. The BIST comparator sits after this multiplexer,
  which passes ``rd_out`` whenever ``test_mode`` is 0. The multiplexer is a
  wrapper of its own (``crs_test_bypass``) that synthesis and the layout
  leave as it is, so each ``rd_out`` bit drives its bypass cell and nothing
  else, and no comparator or crossbar gate can be moved ahead of it.
* The macros have a typical view only (218 ps access, 50 ps setup and hold).
  Sign-off derates them by 10 percent, so the access counts as 240 ps and
  setup and hold as 55 ps at every corner. Figures that rest on this view are
  estimates.
* The macro clock pins are clocked 60 to 80 ps ahead of the collar
  registers at SS. This gives the read path the same time and holds most
  macro inputs without hold buffers (see Timing budgets). A delay buffer at
  each macro clock pin sets the lead. It is sized at clock tree synthesis
  and again on the global routes, where the aim of 78 ps allows for the
  extraction reading 2 to 16 ps lower. After detailed routing the leads are
  read on the extracted wires, and a buffer whose lead lies outside 62 to
  78 ps is resized towards 70 ps and its two nets are routed again. Where
  no size of that buffer will do, or it also drives other pins, a new
  buffer is placed at the macro clock pin and fed from the pin's own net
  (a later clock) or from the input net of one of the two tree buffers
  above it (an earlier clock), whichever lands nearest 70 ps. A tree buffer
  left without a load is removed. The layout stops if a lead is still outside after three such rounds. The 2 ps
  kept on each side leave room for another extraction of the same wires.
  ``make memory-leads`` reads all 20 leads again with the open timer, from
  the final netlist and extraction, and fails outside 60 to 80 ps. A
  trimmed lead moves the hold slack at its memory's inputs, so the same
  stage then repairs hold on the extracted routes in every mode and routes
  any new buffers by the same metal ECO.

Each macro is single-port, and a read always goes ahead of a write to the
same macro in the same cycle.

Memory test
-----------

``crs_mbist`` runs March C- on all 20 macros at once over 256 addresses. The
128-word macros take the lower half. Their collars skip both the access and
the compare two cycles later for every address in the upper half, so a read
they never made is not checked. Each collar
compares its own read data and keeps a sticky fail bit, which the registers
report per macro.

The test starts with an APB write. The core drops ``draw_ready``,
``pp_surv_ready`` and ``pp_seg_ready``, waits four cycles for transfers
already accepted to land in the port registers, and then tests for idle. An
occupied port register or write buffer counts as busy, as do a queued
descriptor, a window entry, the expansion, a waiting output beat and any
credit still owed. If the block is idle the collar select switches and the
march runs. Otherwise the start is refused with a status bit and the readies
rise again, so no transfer is lost. Waiting for the ports to drain instead
could hang the block (Kembs-CRS design review, DR-15). While the test runs,
the three readies, ``af_valid`` and ``pp_credit_valid`` stay low. The memory
contents are undefined afterwards, which is harmless because every word is
written before it is read.

March C- makes ten accesses per address (w0, then r0 w1 and r1 w0 upward,
then r0 w1 and r1 w0 downward, then r0). At one access a cycle the march
takes 10 x 256 = 2,560 cycles. The start sequence (four cycles of hold, the
idle test, the select switch and the clear of the fail bits) and the
two-cycle read pipeline at the end add about ten, which the interface
specification rounds up to a bound of 2,600 cycles. That is 13 percent of
the 20,000-cycle limit, or 2.9 us at 900 MHz. Running all 20 macros at once
is the worst case for macro power, and it matches the IR assumption of 3 mW
per macro accessed every cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_pclk``
     - held by case analysis
   * - ``func``
     - 1.111 ns
     - 10 ns, asynchronous
     - ``test_mode`` 0, ``test_scan_en`` 0, collar select functional
   * - ``bist``
     - 1.111 ns
     - 10 ns, asynchronous
     - ``test_mode`` 0, ``test_scan_en`` 0, collar select free
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - ``test_mode`` 1, ``test_scan_en`` 1
   * - ``capture``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - ``test_mode`` 1, ``test_scan_en`` 0

Clock gates. The kit has no flop with a load enable, so a register that
holds its value reads itself back through a select. Synthesis turns each
load enable that registers share into an integrated clock gate
(``ICGx1_ASAP7_75t_L``) ahead of them, 1,744 gates at release 1.2, and
keeps the select where an enable is late, serves few bits or crosses a
timing exception. Each gate's test enable is tied low by synthesis and
joined to ``test_scan_en`` by the scan swap step, so every gate is open
while the chains shift, and in capture the gates work as in func. The RTL
writes no clock gate of its own; ``crs_clock_gate`` is the wrapper for one
that it would write, so that the RTL names no library cell. The tree
builder balances the branches behind the gates with the free ones; the
gates' branches arrive at other times than their free neighbours, which
takes hold buffers on the shift paths between them (``runs/area_recovery``).

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in every
mode. The collar select comes from one kept register in ``crs_mbist``. Func
holds it at functional, and bist leaves it free, so the switch itself, the
BIST paths and the functional paths are all timed at 900 MHz.

In func and bist the only crossings are the APB request and acknowledge
handshake and the resets, each through a ``crs_sync``. They are bounded by a
maximum delay of one core period, ignoring clock latency, with hold cut, and
the clocks are not put in groups. The scan connection from the last
``apb_pclk`` flop through the lockup latch into the ``clk`` domain carries
data only in shift. In func, bist and capture it keeps the same one-period
bound as the other crossings, with that reason beside it in the
constraints, because a full false path would leave a crossing without a
bound, which the sign-off does not accept.

Capture times the paths that only test mode opens, such as the memory bypass
into the capture flops, for setup and hold. Each capture cycle pulses one
clock domain only, as the scan description states, so the crossings keep the
same bound as in func and bist instead of a same-edge relation between the
two 10 ns clocks.

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a ``crs_reset_sync`` in their own domain, and the core reset enters
the APB domain through a third one. ``test_mode`` bypasses all three. Every
other flop has a synchronous reset or none, so every other flop can be a
scan flop. A core reset alone empties the core and holds every
port of the core side idle. The synchronous resets take effect only at the
next edge, so the five handshake outputs are also gated by the core reset
synchronizer's second stage, which falls as soon as ``rst_n`` does. The APB
side registers its synchronized view of the core reset once more, so that a
single flop decides at which edge the APB state machine sees the reset. An APB reset alone leaves the core running. The
outcome of each reset at the ports, including an APB access that meets a
core reset, is specified in Kembs-CRS interface, section Resets.

Scan
----

Every flop except the reset synchronizers' is an ``SDFHx*`` scan flop. These
have a QN output only, so a chain inverts at every stage. Synthesis maps
flops to ``DFFHQN*``, and the flow swaps them for scan flops after the
floorplan and stitches the chains by location after global placement.

There are 16 chains, from ``test_scan_in[i]`` to ``test_scan_out[i]``. The
scan ports stand in the RTL from the start, with the outputs tied low until
stitching. The ``apb_pclk`` flops head chain 0, followed by a lockup latch
(``DLLx1_ASAP7_75t_R``, open while ``apb_pclk`` is low, instance
``scan_lockup``) before its first ``clk`` flop. The latch lies only on the
scan path, so the stitching script places it and the RTL has no wrapper for
it. ``test_scan_en`` gets its own buffer
tree, which also reaches the test enable of every clock gate.

The chain length follows from the flop count, which is an estimate until the
first synthesis.

.. list-table::
   :header-rows: 1

   * - group
     - estimated flops
   * - draw intake (port register of 129) and side table (128 x 23)
     - 3,110
   * - survivor and segment intake (port registers and write buffers)
     - 360
   * - scoreboard (48 entries of about 47 bits) and window fill
     - 2,300
   * - replay and pair buffer (6 x 128 data bits)
     - 990
   * - segment walk buffer (8 x 64)
     - 540
   * - compress and expansion (two stages each)
     - 1,260
   * - output beat and skid buffer (2 x 514)
     - 1,030
   * - credits, APB side and registers
     - 430
   * - collar input registers (1,414), fail bits and BIST engine
     - 1,510
   * - total
     - 11,530

That gives 11,530 / 16 = 721 flops a chain. The chains are balanced within
10 percent, meaning the longest is at most 10 percent longer than the
shortest. We stitch to within 4 percent of the mean (692 to 750 flops), which
keeps the ratio at 1.08. Chain 0 carries about 85 ``apb_pclk`` flops ahead
of its lockup latch. One load takes 721 shift cycles, or 7.2 us at 100 MHz.

The routed design of run ``freeze_route`` has 13,338 scan flops in chains of
833 and 834, so a load takes 834 shift cycles (8.3 us). With the counts of
dropped segment records (DR-20), the layout of release 1.0 has 13,626 in
chains of 851 and 852 (852 shift cycles, 8.5 us). Chain 0 starts with 57
``apb_pclk`` flops and the lockup latch. The six stages of the three reset
synchronizers are the only flops outside the chains. ``make views``
writes the hand-off scan chain description, ``build/views/kembs_crs.scan``,
from the routed netlist: each chain's ports, length, flop order, clock
segments and lockup latch. ``make scan-shift`` traces the same chains into
``build/scan/chains.txt`` for its own check.

Each chain is kept to one region, a slice of the middle band with the
channels that open onto it, so no chain crosses a macro row. Scan wiring and
the collars share the channels, and stitching by region keeps them out of
each other's way.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that standard-cell plus macro area comes to 56 percent
of the core area, with a 2:1 outline, wider than tall. The macro area comes
from the LEF sizes.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um\ :sup:`2`)
     - count
     - total (um\ :sup:`2`)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.24
     - 16
     - 11,235.84
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 361.15
     - 2
     - 722.30
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 351.12
     - 2
     - 702.24
   * - all macros
     -
     -
     - 20
     - 12,660.38

The standard-cell area is an estimate until the first synthesis. We take the
11,530 flops above as ``SDFHx1`` (0.3645 um\ :sup:`2`), which gives
4,203 um\ :sup:`2`, and the other 39,470 of the 51,000 cells at a mean of
0.090 um\ :sup:`2` (a mix of two-input gates at 0.058, AOI and OAI cells at
0.073 to 0.087, multiplexing and XOR cells at 0.131, and repair buffers at
0.073 to 0.117), which gives 3,552 um\ :sup:`2`. That is about
7,750 um\ :sup:`2` of standard cells.

The core then needs (7,750 + 12,660) / 0.56, about 36,450 um\ :sup:`2`. At
2:1 the height is the square root of 36,450 / 2, or 135.0 um, and the width
270.0 um. Both fall on the placement grid, 500 rows of 0.27 um and 5,000
sites of 0.054 um, and give 20,410 / 36,450 = 56.0 percent. Every
1,000 um\ :sup:`2` that synthesis adds to the cell area grows the core by
1,786 um\ :sup:`2`, about 3.3 um in height and 6.6 um in width.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

Synthesis and the layout brought more cells than estimated, so the first
layouts used a core of 280.8 x 140.4 um. The routed design on that core
(run ``first_route``) had 10,555 um\ :sup:`2` of standard cells, taps
included and fill left out, and the macros' 12,660 um\ :sup:`2`, or 23,215
um\ :sup:`2` in all, which filled 58.9 percent of it. At RTL freeze the core
is sized for 56 percent of that area:

* core area 23,215 / 0.56 = 41,456 um\ :sup:`2`
* at 2:1, height the square root of 41,456 / 2 = 143.97 um, width 287.9 um
* on the placement grid, 534 rows of 0.27 um (144.18 um) by 5,340 sites of
  0.054 um (288.36 um), which is 41,576 um\ :sup:`2`. An even row count
  keeps the same rail at the bottom and top of the core.
* die, with the 1.08 um margin on every side, 290.52 x 146.34 um, or
  42,515 um\ :sup:`2`

This outline is fixed from RTL freeze on, and the die area is a goal of the
sign-off configuration. The first routed design on it (run
``freeze_route``) fills 56.05 percent of the core.

The 56 percent belongs to RTL freeze. Later work that recovers area lowers
the figure, and the core stays as it is, so the own utilization check
(``scripts/utilization.py``) judges that the rows span the frozen core,
288.36 x 144.18 um, and that the design has not grown past the band
allowed at freeze (56.5 percent), and reports the figure. The tree
builder sizes every clock gate to the double-clocked ``ICGx8DC`` (0.70
um\ :sup:`2`, 2.7 times ``ICGx1``) unless told otherwise, though a gate
drives about eight registers, so the flow bars the double-clocked sizes and
the gates come out as ``ICGx2`` to ``ICGx5`` (0.28 to 0.32 um\ :sup:`2`).
With the large gates one RTL filled 57.35 percent against 55.34 with the
small ones (runs ``record_1_5`` and ``record_1_6``). The layout
now fills 56.33 percent (run ``record_1_8``), which leaves 0.17 of a point,
about 70 um\ :sup:`2` of cells, for later changes.

Macro rows
~~~~~~~~~~

The macros stand in two rows, flush with the north and south core edges. The
pins of every macro are on one long side (the west side in R0), so the banks
go in facing pairs, one MY and one R0, whose pins look into a common 12 um
vertical channel that holds both collars. Between pairs the pinless backs
stand 2 um apart.

The banks form four columns from west to east. Column ``k`` holds four
consecutive banks, a facing pair in the north row (banks ``4k`` and
``4k + 1``) over a facing pair in the south row (banks ``4k + 2`` and
``4k + 3``), so both words of a read come from one column or its neighbour.
East of the banks, the north row ends with the segment pair and the south
row with the two descriptor macros, stacked one above the other (21.6 um
each, 43.2 um in all). Both descriptor macros are in R0 and face west into a
channel of their own against the back of the last bank pair.

.. list-table::
   :header-rows: 1

   * - row
     - length
   * - north
     - 4 x (16.72 + 12 + 16.72) + 4 x 2 + (8.36 + 12 + 8.36) = 218.48 um
   * - south
     - 4 x (16.72 + 12 + 16.72) + 3 x 2 + (12 + 16.72) = 216.48 um

Both rows start 24.0 um from the west core edge. The north row ends at
242.48 um, which on the frozen core leaves an east column of 45.88 um. The
middle band between the rows is 144.18 - 42.0 - 42.0 = 60.2 um high, and
56.8 um in front of the descriptor stack, whose halves stand 2.16 um apart
(eight rows) because the upper one's lowest pin lies 0.048 um above its
edge.

A channel is wide enough for its wiring and logic. A bank pair brings at most
2 x 138 = 276 signal nets into its channel (each macro's 64 read bits, 64
write bits, 8 address bits and two enables), and they leave it vertically
into the middle band. Across 12 um, M3, M5 and M7 offer 333 + 250 + 187 = 770
vertical tracks, so the channel is under 40 percent full before power. After
a 1 um row halo on each side, 10 um of rows remain, or 420 um\ :sup:`2` per
channel, and two collars of about 74 flops and their multiplexers and
comparators take about 90 um\ :sup:`2` of it. The rest is kept for hold
buffers and a possible crossbar stage (see Risks). Rows this short beside
macros are known to be skipped by the standard tap insertion, so the
floorplan must place the channel taps itself, and the floorplan check counts
them. The 2 um gaps between backs are too narrow for useful rows and are
blocked for placement.

Bands and columns
~~~~~~~~~~~~~~~~~

* Middle band. The survivor write path comes in from the west, the read
  crossbar sits near the middle, and the compress and lanes lie east of it.
  The densest vertical cut is just west of the crossbar, where the read data
  of eight banks (512 nets), the write bus and the addresses cross it. Over
  60 um, M4 and M6 offer 1,254 + 940 = 2,194 horizontal tracks, so that cut
  is under a third full.
* West column. Draw, survivor and segment intake behind the west pins. In
  the south-west corner, the APB slave, the registers and the BIST engine.
* East column. The lanes and the output register behind the 514 east pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - draw (130), survivors (92), segments (73), credits (24)
     - 319
   * - east
     - attribute fetch
     - 514
   * - south
     - APB (83) in the west part, ``clk`` and ``rst_n`` near the middle,
       test (34) east of them
     - 119

Pins on the west and east edges use M4 and M6. The 514 east pins, alternated
over the two layers along 144 um, stand about 0.56 um apart on each layer,
eleven M4 tracks or eight M6 tracks. The south pins use M5 and M7. The 83 APB
pins stand along the 22 um of the south edge below the west column, about
0.5 um apart on each layer. ``clk`` and ``rst_n`` sit in front of the third
south channel (141.6 um from the west core edge) and the 34 test pins in
front of the fourth, so these reach the middle band through a channel
without crossing a macro.

Power grid
~~~~~~~~~~

Rails run on M1 and M2, and straps on M5 and M6 over the logic and the
channels. The macros block M1 to M4 and carry their supply as horizontal M4
stripes inside their outline, so M5 straps cross every macro and join its M4
stripes. Via stacks go up through M7, which is otherwise left to signals, to
a mesh on M8 and M9, and the block's supply pins are on M9. Signals use M1 to
M7 only. The specification's IR limit is 3 percent on each rail, with 3 mW
for every macro accessed every cycle (60 mW for the 20 macros), and
sign-off checks it.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops, the clock tree and most logic are LVT. SLVT goes only on paths that
need it, at most 35 percent of cells, and RVT wherever slack allows.

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells, so that a late change of
function can be made in the metal layers alone, without new base layers.
The changes that we expect are a fix in the register map or the control
(a new control bit is a flop and a term at the decision that it steers), a
decode or enable term, and a flop or two to retime one. The group is built
for those:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a control bit or a retimed signal; the kind of 11,681 of the
       13,626 registers of release 1.2, with scan
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a two-input term, or a decode of two address bits
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a term of three or four inputs in one level, such as an enable
       qualified by a select
   * - ``INVx1``
     - 2
     - polarity, since the flops have a QN output only
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a longer net, or a net that the change loads more
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The gates are RVT, like 68 percent of the logic cells of release 1.2. A
group is 15 cells in one row, 7.07 um wide and 1.918 um\ :sup:`2`. The tie
cell stands in the middle and drives the group's 28 inputs on one net
(``spare_gNN_low``). The outputs are left open. The two flops are clocked
from the register tree and stitched into the chains like every other
register, so a flop that a change takes is already clocked, balanced and
scanned. Their data input is tied low, their scan enable is on
``test_scan_en``, and each of them captures 0 in scan.

The groups stand on a grid that ``flow/spares.tcl`` derives from the
macros as placed. The control logic (draw, survivor and segment intake,
the side table, the scoreboard and retire selection, APB and the registers)
lies in the west column and in the band over the first three bank columns,
up to the east edge of bank 11 (165.4 um from the die's west edge). The
rest of the band and the east column hold the compress, the expansion
lanes and the output, whose datapaths a metal fix is less likely to touch.
The channels hold the collars.

.. list-table::
   :header-rows: 1

   * - zone
     - pitch at most (um)
     - groups
     - reach (um)
   * - band, control part (164.3 x 60.2 um)
     - 28 x 22
     - 6 x 3
     - 23.7
   * - west column, outside the band (24 x 42 um, twice)
     - 28 x 22
     - 1 x 2, twice
     - 22.5
   * - band, east part (78.2 x 60.2 um)
     - 46 x 31
     - 2 x 2
     - 34.6
   * - east column (45.9 x 144.2 um)
     - 46 x 31
     - 1 x 5
     - 37.4
   * - macro channels (12 x 42 um)
     - one at the middle of each
     - 10
     - 27.0

Each zone gets the fewest columns and rows that keep its pitch, with a
group in the middle of each cell, and the script takes the free run of
sites nearest that point (taps and cut rows aside). The reach is the
largest distance, across plus along the rows, from a point of the zone to
the middle of its nearest group. We state it as 25 um in the control zone
and 40 um elsewhere. With the plan's figure of about 1 ps per um for a long
signal wire (Timing budgets), a spare gate in the control zone adds at most
about 25 ps of wire to the path that it joins, which the setup target of
the release leaves room for, while a datapath fix in the east, where a
gate would more often need a buffer anyway, may cost 40.

The size is about 1 percent of the placed cells: 1 percent of release
1.2's 56,360 is 564 cells, and the grid above gives 41 groups, or 615
cells (1.09 percent). They take 41 x 1.918 = 78.6 um\ :sup:`2`, 0.19
points of utilization, so the layout stays under the utilization check's
ceiling of 56.5 percent and the outline stays as it is. The 82 flops add
82 clock pins of 0.48 fF each to the register tree, about 40 fF, where the
13,626 registers present about 6.5 pF at the same pin capacitance.

The groups are inserted before global placement, in a stage of their own,
and fixed in place, so the placement, the clock tree, the repairs and the
fill go around them. Every spare instance has the name prefix
``spare_g``. The gates and the tie cells are set dont_touch, so no repair
sizes, buffers or removes them, and no repair can use one. The flops stay
free of dont_touch, because the tree builder does not clock a dont_touch
flop. The floorplan check (``scripts/check_floorplan.py``) therefore holds
every spare to its planned master, its fixed place, its group's tie and
its open output, counts the groups, measures each zone's reach on every
logic cell, and checks that each spare flop is on a chain.

Timing budgets
--------------

The period is 1,111 ps. Setup uncertainty takes 33 ps, and sign-off applies
a 5 percent derate to cells and nets, which we apply below to everything but
the macro access (already derated). Setup of an LVT scan flop at SS is
counted as 30 ps and its clock-to-output as about 68 ps.

Read path
~~~~~~~~~

The read path starts at the macro clock, which is at least 60 ps ahead of the
pair buffer flops, so it has 1,111 + 60 - 33 = 1,138 ps.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - macro access, derated
     - 240
   * - bypass multiplexer, 35 ps derated
     - 37
   * - wire of up to 150 um to the crossbar, 150 ps derated
     - 158
   * - 16-to-1 crossbar, 200 ps derated
     - 210
   * - setup
     - 30
   * - clock derate on the unshared clock branches (estimate)
     - 10
   * - total
     - 685 of 1,138

That leaves about 450 ps of margin, all of it resting on the typical macro
view and the estimated wire.

Macro inputs
~~~~~~~~~~~~

At the macro inputs the early macro clock works against setup and for hold.
For setup the collar flop has 1,111 - 33 - 80 = 998 ps at the largest advance
and needs about 150 ps (clock-to-output into a 5 fF pin, a short wire in the
channel and the 55 ps macro setup).

Hold is checked at the fast corner, where the advance is smaller than at SS.
The register tree is mostly buffer delay, which shrinks by about half at FF,
while the memory branch has long wires whose delay shrinks less. In the
routed layout of release 1.2 (run ``leads_ff_1_2``), the extracted leads of
66.5 to 76.7 ps at SS are 33.9 to 43.0 ps at FF. The table gives the budget
at the pin with the least hold slack at FF in functional mode, write-data bit
4 of mask bank 0, whose lead at FF is also the smallest.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - lead of the macro clock at FF, over the mean of the bank's 72 collar registers
     - +33.9
   * - clock of the launching collar register against that mean
     - -2.7
   * - early register clock against late macro clock, 13.5 ps of it from the 5% derates
     - -19.0
   * - collar flop clock-to-output at FF (``SDFHx2``, QN into 9.7 fF, early derate)
     - +53.3
   * - wire to the macro pin
     - +4.8
   * - macro hold, 50 ps typical and 10% derate
     - -55
   * - uncertainty
     - -8
   * - slack
     - +7.3

The register and memory trees part at the clock port, so no common path
gives any of the clock derate back. The timer reads +12.3 ps at this pin,
because the constraints derate the macro's delays but not its hold check and
so take the typical 50 ps. ``make memory-leads`` reads this slack at FF
together with the leads at SS and FF, and fails below +5 ps so that the 55 ps
stands. The FF lead has no window of its own, since hold buffers cover
whatever a smaller lead leaves. In ``leads_ff_1_2`` all 1,414 macro input
pins meet hold at FF, and each memory's worst pin has 12.3 to 19.8 ps as the
timer reads it, or 7.3 to 14.8 ps against 55 ps. Hold buffers cover the
gap at nine write-data pins of mask bank 11, whose collar flops are
``SDFHx1`` driving the pin alone and switch in about 39 ps instead of 53 ps.
Two buffers of about 16 ps each give those pins 29.9 to 32.2 ps, where they
would have about 0 ps without. These 18 are the only hold buffers at macro
inputs. Without the early clock every one of the 1,414 pins would need about
30 ps of buffers. In the layout of the hold trial (runs/hold_to_margin),
1,292 of the 1,414 pins have no hold buffer and 122 have 226 between them.

The layout of release 1.3, with the spare cells, reads FF leads of 31.8 to
38.9 ps and +11.2 ps at its worst macro input (+6.2 ps against 55 ps), and
182 hold buffers on 92 macro input pins cover the rest (run ``record_1_3``,
DR-43).

Retire selection
~~~~~~~~~~~~~~~~

Retire selection has (1,111 - 33 - 68 - 30) / 1.05 = 933 ps of logic. At
about 40 ps a level for simple LVT gates at SS with a fanout of four, that is
23 levels, enough for the rotating find-first over 48 entries, the 48-to-1
multiplexer and the head update. It is fixed to one cycle.

Ports
~~~~~

Every input is registered at its port and every output comes from a flop,
with the five handshake outputs also gated by the core reset (see Clocks,
resets and modes). All ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, and the
budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside (ps)
     - left inside (ps)
     - after derate (ps)
   * - draw inputs
     - 555
     - 1,111 - 555 - 33 - 30 = 493
     - 470
   * - ``draw_ready``
     - 555
     - 1,111 - 555 - 33 = 523
     - 498
   * - survivor and segment inputs
     - 445
     - 1,111 - 445 - 33 - 30 = 603
     - 574
   * - prepass readies and credits
     - 445
     - 1,111 - 445 - 33 = 633
     - 603
   * - ``af_ready``
     - 500
     - 1,111 - 500 - 33 - 30 = 548
     - 522
   * - ``af_valid``, ``af_data``
     - 500
     - 1,111 - 500 - 33 = 578
     - 550
   * - APB inputs
     - 4,000
     - 10,000 - 4,000 - 33 - 30 = 5,937
     - 5,654
   * - APB outputs
     - 4,000
     - 10,000 - 4,000 - 33 = 5,967
     - 5,683

Output budgets include the register's own clock-to-output, about 115 ps at
SS into the 10 fF load. Ports not in the table, and every port in shift and
capture, get 40 percent of their clock's period outside.

Verification
------------

* A reference model in Python, written from this specification and the
  interface specification.
* Two Murphi models of the prepass protocol at the smallest size at which
  requests collide, one of the messages and one of the scoreboard cycle by
  cycle. Each counterexample becomes a testbench run.
* A self-checking testbench written from the specification, at most 12 runs
  and 40 s in all. Its workload run prints ``FIGURE prims_per_cycle``
  (surviving primitives over the cycles from the first to the last beat of
  its sustained phase, with ``af_ready`` high, at least 3.9) and
  ``FIGURE culled_prims_per_cycle`` (primitives passed across a fully culled
  stretch of at least 256 words inside one instance of a draw whose
  ``prim_count`` is a multiple of 64, at least 127).
* Sign-off at level ``kembs_crs`` in the modes func, bist, shift and capture,
  on clocks ``clk`` and ``apb_pclk``, at the SS, TT and FF corners.
* Our own scripts for the scan shift simulation through every chain, the
  BIST simulation with one stuck bit per macro (20 runs, each flagging
  exactly its macro), a four-state reset simulation, the Vt mix, the
  utilization, chain balance and the floorplan rules.

Risks
-----

* Retire selection at 64 entries in one cycle. If it misses, the window is
  built as two halves with a precomputed next head, not pipelined.
* Read buses from 16 banks spread over 220 um, with the collar multiplexers
  on them. The estimate leaves about 450 ps. A registered first crossbar
  level in the channels would keep the throughput, thanks to the sixth pair
  buffer entry, but would add a cycle to the nine-cycle bound, which has no
  spare. That change would need a cycle saved elsewhere and a new review.
* Hold at the macro inputs rests on the early macro clock, which is less
  than half as large at FF as at SS. Pins that it does not cover get hold
  buffers in the channels, which are sized for them. A hold repair that
  keeps slack in hand beyond its margin puts buffers on nearly every pin.
* Scan stitching, collar logic and channel taps share the channels. Chains
  are stitched by region to keep them apart.
