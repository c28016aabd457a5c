FULL_REPLAY change
==================

The RTL is locked, so this change of function is kept as patches that are
applied to a copy of the tree. The netlist and layout change is made later
from spare cells.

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

In the routed netlist ``fill_differs`` is one net, which an inverter buffers
into a tree that reaches every entry. We expect the change to take one spare
flop and one spare ``NAND2x1`` in place of that inverter, fed by the inverted
``fill_differs`` and the flop's QN, with the spare ``BUFx4`` if the tree needs
the drive. The register itself costs a few more gates in the register block:
the write decode of word 6, the hold and reset of the flop, the read-back of
bit 0 and the address decode in ``crs_apb``. These have not been counted on
a synthesized netlist.

On the release 1.3 netlist
--------------------------

We traced the net in the routed netlist of release 1.3 (run ``record_1_3``)
and read its timing with the open timer at SS in functional mode, on that
run's extraction and ``constraints/func.sdc``. The inverted compare is net
``_021014_``, the output of ``OA331x1`` ``_051807_``. The ``INVx2``
``_051808_`` turns it into ``_021015_`` (``fill_differs``), whose only load is
the repair inverter ``rebuffer11923``, which spreads it to the 32 entries.
A spare ``NAND2x1`` fed by ``_021014_`` and the new flop's QN, driving
``_021015_`` in place of ``_051808_``, gives ``fill_differs | full_replay``
with no other change. The worst path through ``_021015_`` has +174.1 ps of
setup slack at SS (``window_fill.fill_tag[0]`` to
``scoreboard.can_skip[1]``), so a gate and some tens of um of wire fit. The
nearest spare groups to ``_051808_`` (82.8, 67.9 um) are ``spare_g10`` at
17.7 um and ``spare_g11`` at 20.5 um; the register block's flops lie in the
first south channel, nearest ``spare_g31`` (14.0 um from their centre).
These names hold for this netlist only; a new synthesis or layout renames
them.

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
   * - ``full_replay_doc.patch``
     - Kembs-CRS interface (Epochs, Registers, Full replay) and
       Kembs-CRS unit interfaces (Control and status)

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

Not run: synthesis, equivalence, layout, timing of the new term, the netlist
change itself, and the sign-off lock group, which fails on any patched copy
because the RTL differs from its locked copy. The sign-off configuration's
reason for the unread ``apb_pwdata`` bits still names only ``BIST`` and
``ERROR`` as writable; it needs ``CONTROL`` bit 0 added when the change lands.
