Hold repair to the margin only
==============================

.. image:: layout.png
   :width: 900

Two trial layouts, built outside ``build/`` from the placement and timing
repair of the closure run (commit 95713aa, the same synthesis netlist), with
only the hold repair changed. They are the third attempt at the utilization,
after the delay-cell and no-tree-margin trials of the closure run.

Cause
-----

The closure layout filled 56.72% of the core, over the own check's 56%
within 0.5 points, and carried 2,676 hold buffers. Timed at FF on its
extracted routes, the write-data pins of the macros had 16 to 65 ps of hold
slack, most of them behind one or two hold buffers, far above the repair
margins of 10 ps after the clock tree and 5 ps on the global routes. The global-route stage was the
clearest case. Before its repair only the draw intake's port registers
missed, by up to 3.5 ps::

   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1347 hold buffers.

Timed again with the same global routes, the macro write-data pins had 14.8
to about 50 ps of slack before that repair (median 28.2 ps), and none was
under the margin. The router's hold repair, unless told otherwise, also pads
ends that already meet the margin for as long as the rows have room, and the
stages allowed it up to 80% utilization. Of the 2,676 buffers, 1,685 sat on
the macro input paths (861 from the clock tree stage, 824 from the global
routes).

Fix
---

Both hold repairs now stop at the margin (the router's own option stands in
``tools/router_options.tcl``). Without padding, the lead ECO stage can leave
a memory's inputs under the margin when it trims that memory's lead, as it
did here for mask banks 10 and 11 (79.5 and 81.0 ps brought towards 70 ps):
the first trial ended with +0.53 ps of hold at bank 10's write-data pins in
the flow. So the lead ECO stage now repairs hold on the extracted routes in
the functional and shift modes after the trim, and routes the new cells by
the same metal ECO. The margin on the routes goes from 5 to 8 ps so that
sign-off keeps the closure run's hold slack.

Results
-------

Flow figures on the extracted routes (``final`` stage log), utilization by
``scripts/utilization.py``:

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - setup
     - hold
     - utilization
     - placed logic cells
   * - closure run (padding on)
     - 2,676
     - +25.9 ps
     - +8.1 ps
     - 56.72%
     - 71,566
   * - margins 10 and 5 ps, no repair after the lead ECO (``trial_hold_to_margin_a``)
     - not counted
     - +23.7 ps
     - +3.2 ps
     - 56.25%
     - 69,387
   * - margins 10 and 8 ps, hold repair after the lead ECO (``trial_hold_to_margin_b``)
     - 750
     - +23.5 ps
     - +8.2 ps
     - 56.30%
     - 69,623

The clock tree stage inserted 399 hold buffers in place of 1,270, and the
global-route stage 78 in place of 1,347; the lead ECO's hold repair added the
rest for banks 10 and 11. In layout B, 1,292 of the 1,414 macro input pins
have no hold buffer and 122 have 226 between them. The memory clock leads
read 62.5 to 75.5 ps at SS and 24.3 to 35.5 ps at FF.

The same flow from a clean clone of d6d71ba, which commits layout B's
settings, gave a DEF and netlist identical byte for byte to layout B's.

Sign-off slack on layout B (``signoff run --only slack``, three jobs)::

   PASS  slack        96 of 96 items passed, 1712 s
   figures: period_ns=1.111 setup_slack_ns=0.032365 hold_slack_ns=0.005475

Setup is +32.4 ps against the closure run's +35.4 ps. Placement and timing
repair are the same, and the worst path is still the draw intake's adder, so
the difference comes from the legalization of the smaller set of hold
buffers around it.

Hold is +5.5 ps against +7.7 ps. The worst end is a write-data pin of mask
bank 10, which has no hold buffer. The flow reads it at +8.7 ps; sign-off
reads the memory clock 2.4 ps later at the macro, over the long wires of the
memory branch, and the collar flop's output 1 ps sooner. The closure run's
padding hid that difference. The margin is spent for the utilization, which
is a target of the specification, while hold stays positive in every mode
and corner.

A third layout (``trial_route_hold_margin_11``) raised the hold margin on
the routes and after the lead ECO from 8 to 11 ps to cover that difference:
flow hold +10.9 ps, setup +23.6 ps, utilization 56.34%, 994 hold buffers.
Its sign-off slack (``signoff run --only slack``, three jobs)::

   PASS  slack        96 of 96 items passed, 1690 s
   figures: period_ns=1.111 setup_slack_ns=0.032786 hold_slack_ns=0.007616

That is +32.8 ps setup and +7.6 ps hold, the closure run's hold margin, for
0.04 points more utilization. It came in after the whole sign-off of layout
B's settings had started, and a whole sign-off and the release run take
over four hours together, so release 1.0 keeps the margin of 8 ps and this
setting waits for the next release.

Not run
-------

The trials ran no whole sign-off. Layout B's settings (commit d6d71ba, the
views rebuilt in 2ff6fcf) went into the next ``make signoff`` from a clean
checkout. Layout A had no sign-off run.
