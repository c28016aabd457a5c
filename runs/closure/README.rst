Closure: make signoff from a clean checkout
===========================================

.. image:: layout.png
   :width: 900

This run is one ``make signoff`` on a clean clone of commit 95713aa, with an
empty ``build/``::

   make signoff SIGNOFF_FLAGS=--record

It built the layout from synthesis to GDS and the hand-off views (518 s),
ran the whole sign-off at four jobs with ``--record``, and ran the
project's own checks beside it. The commits since ``final_route`` carry the
findings of the review of the first full pass (DR-19 to DR-27 in
``doc/design_review.rst``): the specification's new locked limits (clk at
10 ns in capture too, the outline as a goal), the credit of every dropped
segment record, the test-mode bypass kept as the only reader of each macro
output, the lead ECO stage, the memory test on the routed netlist, the model
comparison and the sign-off faults for the own checks.

Verdict
-------

The whole sign-off ended in SIGNOFF FAIL on one group, the faults, after
7,562 s. Every other group passed or had nothing to judge::

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  crossings    13 of 13 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  equiv        6 of 6 items passed, 1039 s
   PASS  bench        16 of 16 items passed, 2539 s
   PASS  ir           2 of 2 items passed, 2609 s
   PASS  slack        96 of 96 items passed, 2768 s
   PASS  routing      6 of 6 items passed, 4278 s
   PASS  gatesim      24 of 24 items passed, 4454 s
   PASS  drc          3 of 3 items passed, 4906 s
   PASS  mutants      2 of 2 items passed, 5341 s
   PASS  sdc          39 of 39 items passed, 7635 s
   ERROR faults       6 of 8 items passed, 118 s
           error bypass_open: the fault's build failed, which is no catch ...
             _074900_ (AO32x1_ASAP7_75t_R) reads
             \mask_store.banks[0].collar.macro_rdata[63] on A3, no partner pin
           error inverters_upsized: the command fails without the fault:
             FAIL utilization 56.72%, target 56% within 0.5 points
   SIGNOFF FAIL kembs_crs (not signed off): 28 passed; failed: faults;
     not applicable: lock, frozen, antenna, levels, record

(28 groups passed in all; the lines above are a selection.) The capture
period, open on every earlier run, now passes with the new limits (sdc 39
of 39).

Both fault errors are the project's own. The fault for the comparator check
opened a bypass by looking for the second input of a two-input gate, which
the kept bypass cells (AO32 and AO22) no longer have, so its build stopped
before it planted anything. It is replaced by a fault that ties the fail
flop of mask bank 0 to that bank's read-data bit 63, which the check must
report; the netlist tool it uses also lost escaped names in its
replacement text, now fixed. The utilization fault cannot work while the
utilization check fails on the clean layout, so it stands in
``signoff/pending`` beside the utilization row. The faults group was then
run again on this layout with both changes (``signoff run
signoff/kembs_crs.toml --only faults -j 4``)::

   OPEN  faults       7 of 8 items passed, 144 s
           error inverters_upsized: the command fails without the fault:
             FAIL utilization 56.72%, target 56% within 0.5 points [open: ...]
           note: 1 faults are planted only at a release

So with the replaced fault the whole sign-off of this layout stands at
SIGNOFF OPEN: everything passes but the utilization fault, which is on the
pending list with the utilization check itself. That is a reading of two
runs on one layout, not one ``make signoff``; the next whole run confirms
it.

The own checks, from the script's summary::

   pass  layout  518 s
   pass  scan_shift  25 s
   pass  comparator_reach  16 s
   pass  memory_test  8 s
   pass  memory_test_netlist  18 s
   pass  memory_leads  106 s
   pass  model_compare  0 s
   pass  reset_x  1 s
   pass  floorplan_rules  28 s
   pass  vt_mix  3 s
   OPEN  utilization  7 s (signoff/pending)
         FAIL utilization 56.72%, target 56% within 0.5 points
   FAIL  signoff  7562 s
   total 8292 s, open: utilization, failed: signoff
   10 passed, 1 open, 1 failed

Memory clock leads
------------------

The lead ECO stage had work to do on this layout. After detailed routing the
extracted leads of mask banks 10 and 11 read 81.4 and 82.5 ps, over the
plan's 80, although the global-route trim had put them inside. The stage
took their pin buffers from BUFx3 to BUFx2 (62.9 and 63.8 ps expected),
routed the four touched nets again with no violation, and read every lead
inside 62 to 78 ps on the new extraction (62.9 to 76.0 ps). ``make
memory-leads`` then read 62.3 to 75.7 ps with the open timer on the final
netlist and extraction.

Before the flow had the stage, the same kind of miss went the other way: on
the first layout of the changed RTL (outside ``build/``) banks 0 and 1 read
59.4 and 59.9 ps, and only a new buffer hung one net higher in the tree
mended them.

Setup margin
------------

Sign-off setup slack is +35.4 ps, against +51.1 ps on ``final_route``; hold
is +7.7 ps against +7.5 ps. The worst setup path lies in the draw intake,
from the port register ``draw_intake.port_data[9]`` through a ripple of
full adders to ``draw_intake.stage1_low[20]``, logic that did not change.
The two RTL fixes added 848 cells (288 registers of dropped-record counts)
and the kept bypass cells, so placement moved, and the flow's repair, which
aims at zero slack, left less margin on this path than before. Two trial
layouts (outside ``build/``, from the same placement) tried to win it back:

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off setup
     - sign-off hold
     - utilization
     - logic cells
   * - this run
     - +35.4 ps
     - +7.7 ps
     - 56.72%
     - 71,566
   * - repair with 40 ps of setup margin after the tree and on the global
       routes
     - +40.3 ps
     - +7.6 ps
     - 56.90%
     - 73,242
   * - hold repair with the kit's delay cells (flow figure; not signed off)
     - +19.4 ps in the flow
     - +8.5 ps in the flow
     - 56.52%
     - 71,009

The margin bought 5 ps for 1,700 cells and made the utilization worse, and
the delay cells saved area but lost setup, so neither was taken. The setup
margin stays below ``final_route``'s, for the reason above.

Utilization
-----------

The routed layout fills 56.72% of the fixed core, over the own check's
56% within 0.5 points. The outline was fixed at RTL freeze for 56% (56.29%
routed on ``final_route``), and the two RTL fixes add 0.43 points. The
outline cannot follow them, and the design is not shrunk to meet the check,
so it stands in ``signoff/pending`` with this figure. The delay-cell trial
above, which took 0.2 points off, was the one attempt at the area itself.

Reading the routed netlist afterwards showed where the area goes. Of its
2,676 hold buffers, about 1,300 sit in chains from the collars' write-data
registers to 955 of the macros' ``wd_in`` pins. The plan expects the memory
clock lead to hold the macro inputs without buffers, but the lead is made of
buffer delay and shrinks with it: 62 to 76 ps at SS is about 28 ps at FF,
against the macros' derated 55 ps of hold and 8 ps of uncertainty. The
plan's hold budget (Timing budgets, at the macro inputs) counts the SS
advance at the fast corner, which is wrong; its risk list foresaw hold
buffers in the channels, and they were in the layout of the frozen RTL too.
These chains cost about 0.45 points of utilization, more than the
overshoot, so the next attempts at the area belong there (a lead that
shrinks less at FF, or fewer, slower cells per pin), not in the logic. A
trial without hold margin at the clock tree stage (outside ``build/``) cut
only 160 of the buffers: 56.63%, with flow hold down to +5.3 ps and setup
to +20.3 ps, so it was not taken either.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``final_route`` (d7c778b)
     - this run (95713aa)
   * - verdict
     - SIGNOFF OPEN (capture period pending)
     - SIGNOFF FAIL (faults: two faults of the own checks could not run)
   * - setup, hold (sign-off, every mode and corner)
     - +51.1 ps, +7.5 ps
     - +35.4 ps, +7.7 ps
   * - setup, hold (flow, extracted)
     - +39.7 ps, +7.0 ps
     - +25.9 ps, +8.1 ps
   * - memory clock leads at SS
     - 62.9 to 74.5 ps
     - 62.3 to 75.7 ps (open timer)
   * - macro output bits that reach anything but the bypass
     - 28 of 1,216
     - 0 of 1,216
   * - logic cells, synthesis cells
     - 70,382, 60,184
     - 71,566, 61,180
   * - utilization
     - 56.29%
     - 56.72%
   * - SLVT share
     - 15.1%
     - 13.9%
   * - global placement overflow, router violations
     - 0.099, 0
     - 0.098, 0
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 20 of 20
   * - memory test
     - RTL bench only
     - RTL bench and routed netlist, 21 of 21 each

What was not run
----------------

- ``make signoff`` has not been run again as one command after the two
  fault changes; only the faults group was rerun on the same layout.
- The memory-lead fault runs only at a release and did not run.
- The lock check was N/A in the clean clone; ``signoff lock`` passed in the
  working checkout.
- The trial layouts were signed off for slack only (setup margin) or not at
  all (delay cells).
- Four mutants survive (DR-21); they are argued unobservable, not proved.
