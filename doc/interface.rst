Kembs-CRS interface
===================

Kembs-CRS takes draw descriptors from the front end and survivor words and
segment records from the position prepass, and sends the surviving primitives
of each draw, in API order, to attribute fetch. This document gives what is
seen at the ports and registers, bit by bit, and the outcome wherever two
requests meet on one address or resource. The testbench is written from it.

All transfers use valid and ready. A transfer happens on a rising edge of
``clk`` when both are high. Every input is registered at its port and every
output comes from a flop, so a ready never depends combinationally on a valid
in the same cycle. The asserted core reset also holds the five handshake
outputs low (see Resets).

Once ``af_valid`` is high, the block holds it and ``af_data`` unchanged until
``af_ready`` takes the beat, or until a core reset. On the draw, survivor and
segment ports the block takes what is offered at the edge of the transfer and
needs nothing held before it, so a valid may fall and its data may change
before the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low, asserted asynchronously, released through a
       synchronizer
   * - ``draw_valid``, ``draw_ready``
     - in, out
     - 1, 1
     - clk
     - draw port handshake
   * - ``draw_data``
     - in
     - 128
     - clk
     - draw descriptor or epoch marker
   * - ``pp_surv_valid``, ``pp_surv_ready``
     - in, out
     - 1, 1
     - clk
     - survivor word handshake
   * - ``pp_surv_data``
     - in
     - 64
     - clk
     - 64 verdict bits, bit ``i`` is verdict ``64 * w + i`` of the draw
   * - ``pp_surv_tag``
     - in
     - 6
     - clk
     - tag of the draw the word belongs to
   * - ``pp_surv_offset``
     - in
     - 12
     - clk
     - ring address of the word
   * - ``pp_surv_epoch``
     - in
     - 8
     - clk
     - epoch the prepass culled the draw under
   * - ``pp_seg_valid``, ``pp_seg_ready``
     - in, out
     - 1, 1
     - clk
     - segment record handshake
   * - ``pp_seg_tag``
     - in
     - 6
     - clk
     - tag of the draw the record belongs to
   * - ``pp_seg_prim``
     - in
     - 32
     - clk
     - first primitive of the segment, counted within one instance
   * - ``pp_seg_index``
     - in
     - 32
     - clk
     - index-buffer offset of the first index of the segment
   * - ``pp_seg_last``
     - in
     - 1
     - clk
     - last record of the draw
   * - ``pp_credit_valid``
     - out
     - 1
     - clk
     - credit beat, one cycle per beat
   * - ``pp_credit_words``
     - out
     - 13
     - clk
     - word credits returned, 0 to 4,096
   * - ``pp_credit_draw``
     - out
     - 1
     - clk
     - one tag credit returned
   * - ``pp_credit_segs``
     - out
     - 9
     - clk
     - segment credits returned, 0 to 256
   * - ``af_valid``, ``af_ready``
     - out, in
     - 1, 1
     - clk
     - output beat handshake
   * - ``af_data``
     - out
     - 512
     - clk
     - output beat, four lanes
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address, bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - apb_pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - apb_pclk
     - APB completion and error
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: memory bypass, reset synchronizer bypass
   * - ``test_scan_en``
     - in
     - 1
     - clk
     - scan shift enable; while it is 1 every clock gate is open
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 16, 16
     - clk
     - scan chains; ``test_scan_out`` is low until the chains are stitched

Parameters
----------

``WINDOW`` is the number of draws in flight between the retire head and the
newest draw. It is 32, as the plan sets it at the first synthesis. Tags are 6 bits wide
whatever ``WINDOW`` is. The descriptor queue holds 128 descriptors, the mask
ring 4,096 words and the segment store 256 records.

Draw port
---------

Each transfer on the draw port carries either a draw descriptor or an epoch
marker, chosen by bit 0.

.. list-table:: Draw descriptor (``draw_data``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``kind``
     - 0 for a draw, 1 for an epoch marker
   * - 2:1
     - ``topology``
     - 0 list, 1 strip, 2 fan; 3 is reserved
   * - 22:3
     - ``prim_count``
     - primitives per instance, 0 to 262,144
   * - 38:23
     - ``inst_count``
     - instances, 0 to 65,535
   * - 54:39
     - ``first_inst``
     - instance ID of instance 0
   * - 86:55
     - ``index_base``
     - index-buffer offset of the first index of a list draw
   * - 98:87
     - ``draw_id``
     - the front end's label, returned with every primitive
   * - 127:99
     -
     - reserved, ignored

An epoch marker uses only bit 0. The rest of its bits are ignored.

Draws are numbered from 0 after each core reset, counting descriptors and not
markers. Draw ``k`` has tag ``k mod WINDOW``. A draw whose ``prim_count`` or
``inst_count`` is zero is an empty draw.

Mask layout
-----------

Each instance of a draw takes a stride of verdict bits. The stride is
``prim_count`` rounded up to a power of two when ``prim_count`` is 64 or less,
and rounded up to a multiple of 64 above that. Verdict ``v = i * stride + p``
belongs to primitive ``p`` of instance ``i``, and sits in bit ``v mod 64`` of
word ``v / 64`` of the draw. Bits with ``p >= prim_count`` are zero, and so
are the bits of the draw's last word past its last instance, with
``v >= inst_count * stride`` (three instances of one primitive use bits 0 to 2
of one word, and bits 3 to 63 are zero).

A draw that is not empty takes ``ceil(inst_count * stride / 64)`` words. An
empty draw takes exactly one word, which the prepass sends as zero, whatever
its other count is. Every draw therefore has at least one word. This is how a completed draw proves that the
prepass has started it, so that its tag never returns before it was taken.

The prepass allocates the words of each draw contiguously in the 4,096-word
ring, in API order, starting at ring address 0 after reset and wrapping. The
ring address of word ``w`` of a draw is ``(base + w) mod 4096``, where
``base`` is the sum of the word counts of all earlier draws since reset. The
front end splits draws so that no draw takes more than 4,096 words.

Examples:

* 12 primitives, 300 instances: stride 16, four instances a word, 75 words.
* 33 primitives, 10 instances: stride 64, one instance a word, 10 words.
* 200 primitives, 3 instances: stride 256, four words an instance, 12 words.
* 1 primitive, 1,000 instances: stride 1, 64 instances a word, 16 words.
* 0 primitives or 0 instances: one zero word.

Survivor port
-------------

The prepass sends every word of every draw it has started, zero words
included, at most one word a cycle, with the draw's tag, the word's ring
address and the epoch it culled under. Words of different draws may
interleave in any order, and words of one draw may come in any order. The
prepass sends a word only for a tag that it holds, and only to a ring address
for which it has spent a word credit.

Segment port
------------

A strip or fan draw that is not empty sends at least one segment record, at
most 256. The first record of a draw has ``pp_seg_prim`` equal to 0, and the
records of a draw come in increasing ``pp_seg_prim``. Records arrive in API
order of draws. The last record of each draw has ``pp_seg_last`` set. List
draws and empty draws send no record. Segment ``j`` of a draw covers
primitives from its own ``pp_seg_prim`` up to the next record's, or up to
``prim_count`` for the last. The prepass spends one segment credit for each
record.

Epochs
------

The epoch is an 8-bit count of markers since reset, starting at 0. Each draw
is stamped with the epoch in force at its place in the draw stream. When any
word of a draw carries an epoch other than the stamp, the draw replays in
full: every primitive of every instance is sent, whatever its verdict bits.
``CONTROL`` bit 0 makes draws replay in full as well (see Full replay). Empty
draws never replay. A replaying draw still waits until all of its words have
been written.

The draw port holds back a marker while accepting it would put the epoch 255
or more ahead of the stamp of the oldest draw not yet retired. The port cannot
see what it is offered, so while the epoch is 254 ahead of that stamp,
``draw_ready`` is low for every item, descriptors included, until that draw
retires. With no draw outstanding a marker is always accepted. This keeps the 8-bit compare from aliasing. The
front end must pass a marker on to the prepass no earlier than the cycle in
which our draw port accepts it; otherwise the prepass could run ahead of the
hold-back and alias anyway.

Survivor words of a draw can arrive before its descriptor. The block then
keeps the epoch of the draw's first word and whether any later word carried
another, and compares with the stamp once the descriptor is in.

Completion and retire order
---------------------------

A draw is complete when its descriptor has been accepted, all of its words
have been written into the mask ring, and, for a strip or fan, its last
segment record has been written. Draws retire strictly in API order. A draw
with no survivor, whether all its verdicts are zero or it is empty, and that
does not replay, retires without sending anything. Every other draw is
expanded.

Output beat
-----------

``af_data`` holds four lanes. Lane ``n`` sits in bits ``128 n + 127`` to
``128 n``.

.. list-table:: Output lane
   :header-rows: 1

   * - bits within the lane
     - field
     - meaning
   * - 31:0
     - ``index0``
     - index-buffer offset of the first vertex
   * - 63:32
     - ``index1``
     - index-buffer offset of the second vertex
   * - 95:64
     - ``index2``
     - index-buffer offset of the third vertex
   * - 111:96
     - ``instance``
     - ``first_inst + i``, modulo 2\ :sup:`16`
   * - 112
     - ``valid``
     - the lane carries a primitive
   * - 113
     - ``last``
     - the draw's last primitive
   * - 114
     - ``replay``
     - the draw replays in full
   * - 126:115
     - ``draw_id``
     - the descriptor's ``draw_id``
   * - 127
     -
     - 0

A beat carries one to four primitives of one draw, in lanes 0 upward. Lanes
above the last valid lane are all zero. Within a draw, primitives come in
increasing verdict position, that is instance by instance and, within an
instance, in increasing primitive number. Draws come in API order.

For primitive ``p`` of instance ``i`` the three offsets are:

.. list-table::
   :header-rows: 1

   * - topology
     - ``index0``
     - ``index1``
     - ``index2``
   * - list
     - ``b + 3p``
     - ``b + 3p + 1``
     - ``b + 3p + 2``
   * - strip, ``q`` even
     - ``o + q``
     - ``o + q + 1``
     - ``o + q + 2``
   * - strip, ``q`` odd
     - ``o + q + 1``
     - ``o + q``
     - ``o + q + 2``
   * - fan
     - ``o``
     - ``o + q + 1``
     - ``o + q + 2``

Here ``b`` is ``index_base``, ``o`` is ``pp_seg_index`` of the segment that
holds ``p`` and ``q`` is ``p`` less that segment's ``pp_seg_prim``. All
offsets wrap modulo 2\ :sup:`32`. The odd strip triangles swap their first
two vertices to keep the winding.

Credits
-------

After a core reset the prepass holds ``WINDOW`` tag credits, 4,096 word
credits and 256 segment credits, and the block has nothing outstanding. The
block returns credits in beats of at most one a cycle. A beat can carry word
credits, one tag credit and segment credits together.

* Word credits return strictly in ring order. Words of an expanded draw
  return once their read data has reached the pair buffer. Words of a draw
  that retires without expansion, or that replays in full, return when every
  older word has returned, never earlier.
* A draw's tag credit and its segment credits return together, in API
  order, when the draw's last primitive has left the expansion for the output
  stage, or when the draw retires without expansion.
* Every segment record taken at the port returns exactly one segment credit,
  counted in ``pp_credit_segs`` of the beat that returns its draw's tag
  credit. This holds for a record that is stored and walked, one that is
  stored for a list or empty draw and never walked, and one that is dropped
  as a protocol error, whether it came before or after the draw's
  descriptor. A dropped record takes no place in the segment store.

A dropped record is counted for its draw only if it is taken at the port at
least one cycle before ``pp_credit_valid`` rises for that draw's tag credit,
because the draw's entry is released as that beat is formed. A record that
waits behind a stalled segment write needs correspondingly more time. A later
record counts for the next draw with the same tag, like a record that comes
ahead of that draw's descriptor, and its credit returns with that draw's tag
credit. For example, with ``WINDOW`` at 32, a late record for list draw 5
returns with draw 37.

Latency and throughput
----------------------

The output carries up to four primitives a cycle. A draw's verdicts are
walked two words a cycle, so a stretch of zero words inside an instance of a
draw whose ``prim_count`` is a multiple of 64 passes at 128 primitives a
cycle. Other primitive counts skip fewer primitives a cycle, because the
unused verdict bits of each stride are walked too. At least half of every
stride is used, so the worst case is 64 a cycle (for example 33 primitives in
a stride of 64 skip 66 a cycle).

The descriptor queue serves one access a cycle and each draw takes two (the
intake write and the expansion read), so draws with fewer than eight
survivors are limited by that port. The segment store gives one record a
cycle, so strips and fans reach four primitives a cycle only when their
segments hold four primitives or more on average. The walk buffer holds
eight records and serves every instance of a draw of eight records or fewer
from one read.

The segment store has one port, and a record write from the segment port
waits behind a walk read. Every record is written once and read at least
once, so while records arrive as fast as earlier draws are walked, a strip or
fan gets one record every two cycles. Single-instance strips and fans of four
records streamed from the prepass, with ``af_ready`` always high, run at 2.0
primitives a cycle with four-primitive segments and 1.0 with two-primitive
segments, and the same four-primitive draws at 4.0 when every record is
stored before ``af_ready`` rises (64 and 32 draws, measured on a copy of
the bench with the RTL of run ``record_1_5``). This fourth limit on throughput, beside the queue port,
the segment length and the stride, comes from the single-port macros that
the segment store must use.

A complete draw that becomes the retire head at one clock edge has its first
primitive loaded into the output register, with ``af_valid`` high, at most
nine edges later, provided ``af_ready`` is high and no other draw is in the
expansion. Seen from the ports of an idle block, four more edges come first
(the port register, the write buffer, the bank write and the scoreboard's
completion flag), so the first primitive is at ``af_data`` at most 13 edges
after the edge that accepts the last of the draw's descriptor, words and
records. For a strip or fan the bound holds when the first four survivors
lie in the first three records of the draw. Each record further on adds one
cycle, because each lane waits until its record has been fetched.

Registers
---------

The APB side registers its inputs, so every access has wait states. An
access that the APB side answers itself (``ID``, an unmapped address, or a
core register during a core reset) completes with one wait state, with
``apb_pready`` high in the second cycle of its access phase, or with two
when its setup phase lies in the first ``apb_pclk`` cycle after
``apb_presetn`` rises. Every other
register lives in the core domain and is reached through a request and
acknowledge handshake, and an access to it completes with five or six wait
states with ``clk`` at 900 MHz, depending on the phase between the clocks.
Reads and writes of an unmapped address, and any access to a core register
while the core is in reset, end with ``apb_pslverr`` high and ``apb_prdata``
zero, and a write then has no effect. The unmapped addresses are 0x01C and 0x030 to 0xFFC. Writes to
read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4352_5301; answered in the APB domain, also during a core reset
   * - 0x004
     - ``CONFIG``
     - RO
     - [6:0] ``WINDOW``, [15:8] queue depth 128 as 0x80
   * - 0x008
     - ``BIST``
     - RW
     - write: bit 0 starts the memory test. Read: [0] busy, [1] done,
       [2] refused, [3] all macros passed (valid with done)
   * - 0x00C
     - ``BIST_FAIL``
     - RO
     - [19:0] sticky fail bit per macro, see below
   * - 0x010
     - ``STATUS``
     - RO
     - [0] idle, as the memory test judges it, [1] ports held for the memory
       test, [15:8] current epoch,
       [22:16] draws in the window
   * - 0x014
     - ``ERROR``
     - RW1C
     - sticky protocol errors: [0] surplus word, [1] surplus segment record,
       [2] oversized draw, [3] reserved topology
   * - 0x018
     - ``CONTROL``
     - RW
     - [0] ``FULL_REPLAY``, see Full replay. Bits 31:1 read 0 and ignore
       writes
   * - 0x020
     - ``DRAWS``
     - RO
     - draws retired since reset, wrapping
   * - 0x024
     - ``PRIMS``
     - RO
     - primitives sent since reset, wrapping
   * - 0x028
     - ``REPLAYS``
     - RO
     - draws replayed in full since reset, wrapping
   * - 0x02C
     - ``STALLS``
     - RO
     - cycles with ``af_valid`` high and ``af_ready`` low, wrapping

All core registers clear on a core reset, ``CONTROL`` included. An APB reset
alone leaves them as they are. ``ERROR`` bits clear when written with 1.

.. list-table:: Macro numbers in ``BIST_FAIL``
   :header-rows: 1

   * - bits
     - macros
   * - 15:0
     - mask banks 0 to 15 (``fakeram_256x64``)
   * - 16, 17
     - descriptor queue, bits 63:0 and 127:64 (``fakeram7_128x64``)
   * - 18, 19
     - segment store, first primitive and index offset (``fakeram7_256x32``)

Full replay
-----------

While ``FULL_REPLAY`` is 1, every draw that is not empty replays in full, as
a draw with a word of another epoch does. Its verdict bits are not used for
culling, so every primitive of every instance is sent. Its lanes carry
``replay``, ``REPLAYS`` counts it, and its word, tag and segment credits
return as those of any draw that replays in full (see Credits). Empty draws
never replay and retire without sending anything, whatever the bit.

The bit is read once for each draw, when the draw enters the window, that is
when it takes its entry in the scoreboard. The block takes each draw's
decision on ``FULL_REPLAY`` there and nowhere else. A write to ``CONTROL``
therefore reaches exactly the draws that enter the window after the write has
landed in the core register. A draw that entered before keeps the decision it
took, whether it is still waiting for its words, being expanded or already
retired. A draw that is being expanded when the write lands is not changed,
and clearing the bit does not stop a draw that took it from replaying.

The write lands in the core register before its APB access completes, and a
draw enters the window only after the draw port has accepted its
descriptor. Every draw accepted after the write completes is therefore
reached. A draw accepted earlier is reached only if it had not yet entered the
window when the write landed. Draws enter the window in API order, some
cycles after the draw port accepts their descriptor, and never before the
draw ``WINDOW`` places ahead has returned its tag credit. A front end that
needs an exact boundary holds its draws back, waits until ``STATUS`` shows
the block idle and then writes. The write then reaches exactly the draws
accepted after it.

The bit and the epoch rule are combined. A draw replays in full if
``FULL_REPLAY`` was 1 when it entered the window, or if any of its words
carries an epoch other than its stamp, or both. Clearing the bit leaves the
epoch rule as it was. Either way the draw is counted once in ``REPLAYS``.

Memory test
-----------

Writing 1 to ``BIST`` bit 0 starts the memory test. The core first drops
``draw_ready``, ``pp_surv_ready`` and ``pp_seg_ready`` and sets
``STATUS`` bit 1. Four cycles later, once transfers already accepted have
landed in the port registers, it tests for idle: no descriptor, word or
record in a port register, a write buffer, the queue, the window or the
expansion, no output beat waiting, and every credit returned. The segment
credit of a record dropped for a tag of ``WINDOW`` or more never returns and
does not count against idle, and an epoch marker is not work. If the block is
idle the test runs; otherwise it is refused, ``BIST`` bit 2 is set, and the
readies rise again. A refused start loses no transfer.

The test runs March C- on all 20 macros at once over 256 addresses, with the
128-word macros on the lower half, in 2,600 cycles or less. While it runs
the three readies and ``af_valid`` stay low and ``pp_credit_valid`` stays
low. At the end ``BIST`` bit 1 is set, the 20 fail bits hold their result and
the readies rise. Memory contents are undefined afterwards, which is harmless
because every word is written before it is read. A start written while the
test runs, or while a start is being decided, is ignored. Reading ``BIST``
clears neither done nor refused; the next start clears both and the fail
bits.

Resets
------

``rst_n`` and ``apb_presetn`` are independent.

A core reset alone empties the core: the queue, window, ring state, segment
state, expansion, output and counters. From the moment ``rst_n`` falls until
the core leaves reset, ``draw_ready``, ``pp_surv_ready``, ``pp_seg_ready``,
``af_valid`` and ``pp_credit_valid`` are low, so no port accepts or sends a
transfer, at the first ``clk`` edge of the reset too. A pulse of ``rst_n``
that holds no ``clk`` edge still resets the core, and the five outputs are
low at the first edge after it. The core leaves reset at the second ``clk``
edge after ``rst_n`` rises. The front end and the prepass
share the core reset, so both sides restart with full credits and draw number
0. An APB access to a core register during a core reset, or one that was
waiting for the core when the reset came, ends at once with ``apb_pslverr``
and reads zero. Such an access never takes effect, even after the core
leaves reset. The core reset reaches the APB side through a synchronizer that
asserts asynchronously, so a pulse shorter than an APB clock is not missed,
and one register after it. The APB side sees the core out of reset at the
third ``apb_pclk`` edge after the core leaves reset. An access to a core
register whose setup phase ends before that edge still ends with
``apb_pslverr`` and reads zero; one whose setup phase ends at that edge or
later reaches the core.

An APB reset alone clears the APB side. The core keeps running and traffic
is not disturbed. A write that had reached the core before the APB reset
takes effect; one that had not is lost. Either outcome is allowed, and the
next access after the APB reset is answered normally.

The first transfer offered in the first cycle after either reset ends is
accepted as soon as the ready is high, and ``draw_ready``, ``pp_surv_ready``
and ``pp_seg_ready`` rise within four cycles of the core reset ending.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a survivor write and an expansion read on one bank in one cycle
     - the read goes first; the write waits a cycle in the write buffer, and
       ``pp_surv_ready`` may drop
   * - an intake write and an expansion read of the descriptor queue in one
       cycle
     - the read goes first; the write waits
   * - a segment write and a segment walk read in one cycle
     - the read goes first; the write waits
   * - a word for a draw whose descriptor has not arrived
     - counted for that draw, and its epoch compared once the descriptor is
       in; this is normal operation
   * - two words to one ring address
     - a protocol error that the block cannot see. The later write wins, the
       draw counts both words and can complete early; its primitives are then
       undefined. Other draws are unaffected
   * - a word for a tag the prepass does not hold
     - a protocol error. The word is written and counted for the draw that
       has that tag; if that draw's descriptor is in and already has all its
       words, the word is dropped and ``ERROR`` bit 0 is set
   * - a word after its draw completed
     - dropped, ``ERROR`` bit 0 set; the draw is unaffected
   * - more than 256 records for a draw, a record after the draw's last, or
       a record for a list or empty draw
     - dropped, ``ERROR`` bit 1 set, and the record's segment credit returns
       with the draw's tag credit (see Credits). A record for a list or empty
       draw that comes ahead of its descriptor is stored but never walked,
       and ``ERROR`` bit 1 is set when the descriptor arrives
   * - a record with a tag of ``WINDOW`` or more
     - dropped, ``ERROR`` bit 1 set. No draw has that tag, so the record's
       segment credit never returns
   * - a record that comes as its draw's tag credit goes back
     - counted for the next draw with that tag (see Credits). If that draw is
       a list or empty draw, ``ERROR`` bit 1 is set when its descriptor
       arrives. If it is a strip or fan, the record is taken as one of its
       own and its primitives are undefined
   * - a descriptor whose mask would exceed 4,096 words
     - ``ERROR`` bit 2 set; the draw is queued with 4,096 words and its
       output is undefined
   * - topology 3
     - ``ERROR`` bit 3 set; the draw is treated as a list
   * - a burst of epoch markers
     - one marker a cycle, until the hold-back above stops the draw port
   * - a memory test start while the test runs
     - ignored
   * - an APB access during a reset
     - see Resets
   * - credit beats while the prepass is in reset
     - cannot happen: the prepass is in reset only with the core, when
       ``pp_credit_valid`` is low
   * - a retire and an expansion finishing in one cycle
     - both are returned, one beat after the other, in API order
   * - a draw that enters the window in the cycle in which the core register
       takes a ``CONTROL`` write
     - the draw takes the bit as it was before the write; draws that enter
       from the next cycle on take the new value
   * - a ``CONTROL`` write while a draw is waiting for its words, being
       expanded or retiring
     - the draw keeps the decision it took when it entered the window
   * - ``FULL_REPLAY`` at 1 for a draw whose words all carry its stamp
     - the draw replays in full and counts once in ``REPLAYS``
   * - ``FULL_REPLAY`` at 1 for an empty draw
     - the draw retires without sending anything and is not counted in
       ``REPLAYS``
   * - a ``CONTROL`` write during a core reset
     - ends with ``apb_pslverr`` and has no effect (see Resets); the bit is 0
       after the reset
