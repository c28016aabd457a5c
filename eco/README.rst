FULL_REPLAY change
==================

This folder holds the ``FULL_REPLAY`` change as it was made on release 1.3,
whose RTL was then locked: patches applied to a copy of the tree, and a
metal-only change of release 1.3's layout from spare cells, with its own
sign-off configuration (``eco/kembs_crs_eco.toml``). The change is now part
of the RTL, the model, the bench and the documents, and the layout is built
from that RTL, so nothing here is in the build or in CI. The make targets,
scripts and configuration below run as written at commit ``b64c461``, where
``make signoff`` built release 1.3's layout and this ECO and signed off both
(``record_1_4``); at that commit the configuration was
``signoff/kembs_crs_eco.toml``.

The change
----------

A new register ``CONTROL`` at APB offset 0x018 holds one bit,
``FULL_REPLAY``. While it is 1, every draw that is not empty replays in full,
as a draw with a word of another epoch does. Offset 0x018 no longer answers
with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x018
     - ``CONTROL``
     - RW
     - 0, on a core reset
     - [0] ``FULL_REPLAY``. Bits 31:1 read 0 and ignore writes

The bit is read once for each draw, when the draw enters the window (takes
its scoreboard entry). A write therefore reaches exactly the draws that enter
the window after it has landed in the core register. Every draw accepted at
the draw port after the write completes is reached. A draw already in the
window, being expanded or retired keeps its decision, in both directions. A
draw replays in full if the bit was 1 when it entered the window or if one of
its words carries an epoch other than its stamp. Empty draws never replay.
Such a draw sends every primitive of every instance with ``replay`` set, is
counted in ``REPLAYS`` and returns its credits as any draw that replays in
full. Kembs-CRS interface gives the full rule in its section Full replay.

Where the term joins
--------------------

The new flop ``full_replay`` in ``crs_regs`` goes to ``crs_scoreboard``, where
one OR joins it to ``fill_differs``, the epoch compare of the window fill.
The result, ``fill_replay``, takes the place of ``fill_differs`` in
``mismatch_next``, so the draw's per-entry replay flag ``mismatch`` is set at
its fill. That flag is the only replay decision of the block. Retire selection
reads it through ``can_skip`` and ``can_issue``, the issue register through
``select_replay``, ``REPLAYS`` through ``replay_pulse``, and the credit walk
through ``walk_replay``. The retire selection path itself, which the plan
fixes at one cycle, gains no gate.

We did not put the term at ``select_replay``. Retire selection never selects
a draw whose mask is all zero, because its ``can_skip`` flag lets it retire
without expansion, so such a draw would not replay. The credit walk also
reads ``mismatch`` later, through ``walk_replay``, so a draw issued as a replay
without the flag would never return its word credits. A bit read live at the
walk would disagree with the issue whenever the bit changed in between.
Forcing ``can_skip`` and ``can_issue`` instead takes a gate in each of the 32
entries. Both failures were seen in the bench on a trial copy with the term
at ``select_replay``.

The netlist change
------------------

``full_replay_gates.txt`` is the change made gate by gate on the routed
netlist of release 1.3: each line connects one pin of a placed cell to a net,
or leaves it open. It uses 16 of the 615 spare cells, from the groups
``spare_g31`` (in the first south channel, beside the register block),
``spare_g03`` (above bank 1, beside the read multiplexer) and ``spare_g11``
(beside the fill compare's load), and reconnects 4 cells of the old logic.
No cell is added, removed, moved or resized. The names hold for release
1.3's netlist only.

.. list-table::
   :header-rows: 1

   * - patch line
     - gates
   * - ``crs_apb``: word 6 joins ``is_core``
     - ``spare_g31_nor0``, ``nor1``, ``nand0`` and ``inv0`` decode word 6
       from the address register's outputs (``eco_control_addr`` and its
       inverse). ``spare_g31_oai21`` and ``inv1`` drive ``is_core``
       (``_021348_``) as the old decode ORed with word 6, in place of the
       ``AND2`` ``_052146_``, whose output is left open
   * - ``crs_regs``: ``CONTROL_ADDR`` in the read multiplexer, no read error
     - ``spare_g31_nand1`` gives address bit 0 or bit 3, which replaces the
       repeated bit 1 on pin A3 of the read-error gate ``_058596_``, so word
       6 no longer reads as an error while 7, 14 and 15 still do
   * - ``crs_regs``: ``control_write``
     - ``spare_g31_oai22`` (as a NAND of ``access`` and ``req_write``) and
       ``spare_g31_aoi21`` (as a NOR with the word 6 decode)
   * - ``crs_regs``: the ``full_replay`` register, its write and reset
     - ``spare_g31_flop0``, already clocked from ``clk`` and on scan chain
       0, holds the bit. ``spare_g03_inv0`` inverts the write enable,
       ``spare_g31_aoi22`` selects write data bit 0 or the held value,
       ``spare_g03_inv1`` and ``spare_g03_nor0`` clear it on the core
       reset, the net of the ``ERROR`` register's reset
   * - ``crs_regs``: read-back of bit 0
     - ``spare_g03_oai21`` ORs word 6 with the flop into bit 0 of the read
       data, in place of the inverter ``_056241_``
   * - ``crs_scoreboard``: ``fill_replay = fill_differs | full_replay``
     - ``spare_g11_nand0``, fed by the inverted compare ``_021014_`` and the
       flop's inverted output, drives ``_021015_`` in place of the inverter
       ``_051808_``
   * - ``kembs_crs``: the ``full_replay`` wire
     - the flop's output net ``spare_g31_flop0_scan``, which still feeds the
       next scan input

``make eco-layout`` reconnects the pins on release 1.3's final database
(``flow/eco_metal.tcl``), destroys the wires of the 34 nets that the table
touches, and routes them again by the incremental global route and the
detailed route. The three cells whose outputs are left open keep their
inputs, as spare cells keep theirs on a tie.

The spare gates are RVT cells of size 1, weaker than the SLVT inverter that
drove the fill compare's tree. With the ``NAND2x1`` of ``spare_g10``, 35 um
from that tree, the fill path lost 88.6 ps at SS (+173.3 to +84.7 ps); with
that of ``spare_g11``, 7 um from it, it lost 62.0 ps (+111.3 ps), so the
table uses ``spare_g11`` (``make eco-slack``).

Patches
-------

They apply in this order with ``patch -p1`` from the repository root.

.. list-table::
   :header-rows: 1

   * - patch
     - content
   * - ``full_replay_rtl.patch``
     - ``crs_regs`` (register, write, read-back), ``crs_apb`` (word 6 mapped),
       ``kembs_crs`` (the wire), ``crs_scoreboard`` (the term)
   * - ``full_replay_model.patch``
     - ``write_control`` and ``read_control`` in the reference model, the bit
       taken as a draw enters the window, and four new tests
   * - ``full_replay_bench.patch``
     - ``REG_CONTROL`` and the expected replay of each draw, a new check
       that every draw's words are back by its tag credit, and the
       ``errors`` run's new part
   * - ``full_replay_cases.patch``
     - a ``control`` line in the model comparison's vectors, read by the
       comparison script and by the bench's mirror, and the vectors with
       the bit set for draws 30 to 44
   * - ``full_replay_doc.patch``
     - Kembs-CRS interface (Epochs, Registers, Full replay, Requests that
       meet), Kembs-CRS unit interfaces (Control and status) and the
       integration notes (Spare cells)

The ``errors`` run reads ``CONTROL`` as 0 after reset and checks that 0x01C
still ends with ``apb_pslverr`` in place of 0x018. It then sets the bit with
ones in every bit while a long draw is expanding and later draws wait behind
one whose words are held, and reads back 1. Draws offered after the write
are culled, partly culled, stale, empty, strips and fans, and all but the
empty ones must come out in full with ``replay`` set. The bit is cleared while
those draws still wait, so they must keep replaying, and draws after the clear
must be culled again. ``REPLAYS`` and the credits are checked as in every run.
Before its core reset the run sets the bit again, and after the reset it
reads 0.

Make targets
------------

``eco/eco.mk`` is meant to be included by the Makefile. ``BUILD_DIR``
defaults to ``build``.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``eco-source``
     - copies ``rtl``, ``tb``, ``model``, ``doc``, ``sim`` and the bench script
       into ``$(BUILD_DIR)/eco/source`` and applies the four patches, failing
       on any hunk that does not apply exactly
   * - ``eco-bench``
     - runs the bench on the patched copy and fails unless all 12 runs pass
   * - ``eco-model``
     - runs the patched reference model's tests

What was run
------------

All with ``BUILD_DIR=/var/cache/eco_work/build`` or on scratch copies.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-bench``
     - 12 passed, 0 failed; the runs took 2.0 s, the bench build about 38 s
   * - ``eco-model``
     - 23 passed (19 before)
   * - ``errors`` run, seeds 20 to 45, and the other runs at three more seeds
     - 59 passed, 0 failed
   * - patched bench on the unpatched RTL
     - ``errors`` fails: ``APB read of 018 ended with PSLVERR``
   * - patched RTL without the term
     - ``errors`` fails at draw 21, a culled draw that should replay
   * - model comparison and reset check on a patched copy of the tree
     - pass (66 draws agree; 8 control outputs known after reset)
   * - sign-off groups design, bench and coverage on a patched copy
     - pass; lines 98.64% (1,161 of 1,177), branches 97.03% (522 of 538),
       every new line and branch covered
   * - sign-off group mutants on the same copy
     - pass; 26 of 30 caught (86.7%, bar 85%), 20 of 20 in control (bar
       70%), the same four survivors as release 1.2. No sampled mutant lay
       in the new lines
   * - five mutants of the register made by hand (no reset, read-back 0,
       write from bit 1, write on any address, decode of word 7)
     - each caught by the bench, four in ``errors`` and one in ``memtest``

These checks were run on the patches alone, before the netlist change was
written. Synthesis, equivalence, the layout, timing and the ECO
configuration's whole sign-off were run later, in ``record_1_4``
(``runs/release_1_4.rst``). The ECO configuration's reason for the unread
``apb_pwdata`` bits names ``CONTROL`` bit 0 with ``BIST`` and ``ERROR``.
