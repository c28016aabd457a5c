Release 1.4 (recorded, not yet run at the release bars)
=======================================================

Release 1.4 was never run at the release bars. The ``FULL_REPLAY`` change
was later made in the RTL itself, with four repairs, and that layout is
recorded in ``record_1_5.rst``; the ECO below runs as written at commit
``b64c461``.

.. image:: release_1_4_eco.png
   :width: 700

Release 1.4 is release 1.3's layout with one change of function made in
the metal layers alone: the ``CONTROL`` register at 0x018, whose bit
``FULL_REPLAY`` makes every draw replay in full (``eco/README.rst``,
Kembs-CRS interface, section Full replay). The picture shows the area that
changed, 77.2 x 81.4 um from (31.0, 0.0): the 20 cells whose pins moved as
pink boxes, the 34 rerouted nets in colour, the unused spare groups as dark
pink bars and the first two macros of the south row below
(``make eco-picture``). The whole-layout picture of release 1.4 is the same
file, byte for byte, as ``release_1_3.png``, since no cell moved.

Two configurations sign it off. ``signoff/kembs_crs.toml`` judges release
1.3's base layout, which ``make`` still rebuilds from the locked RTL, and
``signoff/kembs_crs_eco.toml`` judges the ECO layout against the patched RTL,
with the same locked limits and a ``[frozen]`` table that starts from
release 1.3's final DEF. ``make signoff`` runs both, one after the other.

The netlist change
------------------

``eco/full_replay_gates.txt`` makes 53 pin connections on 20 placed cells:
16 spare cells and 4 cells of the old logic. The mapping of each patch line
onto its gates is in ``eco/README.rst``, section The netlist change.

.. list-table::
   :header-rows: 1

   * - group
     - place
     - cells used
   * - ``spare_g31``
     - first south channel, beside the register block
     - ``nor0``, ``nor1``, ``nand0``, ``nand1``, ``inv0``, ``inv1``,
       ``oai21``, ``oai22``, ``aoi21``, ``aoi22``, ``flop0`` (the
       ``FULL_REPLAY`` register, scan chain 0, position 123)
   * - ``spare_g03``
     - above mask bank 1, beside the read multiplexer
     - ``inv0``, ``inv1``, ``nor0``, ``oai21``
   * - ``spare_g11``
     - beside the load of the window fill's epoch compare
     - ``nand0``
   * - old logic
     - in place
     - ``_052146_``, ``_056241_`` and ``_051808_`` (outputs left open),
       ``_058596_`` (pin A3 moved)

The nets rerouted, as ``flow/eco_metal.tcl`` lists them in
``nets.txt``: ``_000181_ _000182_ _000183_ _000184_ _019001_ _019003_
_019007_ _019786_ _021014_ _021015_ _021296_ _021347_ _021348_ _025394_
_025395_ eco_addr_low_any eco_addr_low_zero eco_addr_mid_ones
eco_control_addr eco_control_addr_n eco_control_d eco_control_next
eco_control_next_n eco_control_write eco_control_write_n eco_core_word_n
eco_write_access_n net13503 net15033 net15035 spare_g03_low spare_g11_low
spare_g31_flop0_scan spare_g31_low``. The three ``*_low`` nets are the
groups' tie nets, which lose the inputs that the change takes.

How it was made
---------------

The router's own functional ECO was tried first (``make
eco-functional-trial``, ``tools/README.rst``, Functional ECO). It refused
the spare cells while they were kept from change, and without that it
mapped the change onto 17 new cells, removed 12 and took fill out, which
is no metal-only change. The reconnection is therefore made with OpenROAD's
database commands in ``flow/eco_metal.tcl``: incremental global route, the
pins reconnected, the wires of the touched nets destroyed, the end of the
incremental global route, detailed route, then extraction, GDS and views.
The stage took 27 s in ``record_1_4``, the detailed route reported no
violation and ``drc.rpt`` is empty. The flow's timer read setup +23.89 ps
and hold +11.06 ps after it, as for release 1.3.

Timing of the new term
----------------------

The term joins the epoch compare at the window fill, which sets the draw's
replay flag. The retire selection path, fixed at one cycle, reads that flag
and gains no gate (``eco/README.rst``, Where the term joins, gives why the
term is not at the retire selection). ``make eco-slack`` reads both paths
at SS on the extracted layout, functional mode (scratch builds of this
session's earlier work, ``eco_spare_g10`` and ``eco_spare_g11``):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.3
     - with ``spare_g10_nand0``
     - with ``spare_g11_nand0`` (kept)
   * - window fill compare into the replay flag
     - +173.3 ps
     - +84.7 ps
     - +111.3 ps
   * - retire selection (``can_skip[20]`` to ``retire_groups[2][1]``)
     - +136.5 ps
     - +136.5 ps
     - +136.5 ps
   * - worst of the design (flow timer)
     - +49.6 ps
     - not read
     - +49.4 ps

The spare NAND is an RVT cell of size 1 that replaces an SLVT inverter, so
the fill path loses slack. ``spare_g11`` lies 7 um from the compare's tree
and ``spare_g10`` 35 um, hence the choice.

record_1_4: make signoff with --record
--------------------------------------

One command on a clean clone of ``d51193b`` beside the working checkout,
with an empty ``build/``::

   make signoff SIGNOFF_FLAGS=--record THREADS=4

It took 13,557 s: the base layout 809 s, the base sign-off 6,043 s, the
ECO stages 444 s and the ECO sign-off 5,286 s. These times are about twice
those of ``record_1_3`` on the same command, on a host that was also running
CI for part of the time. The base configuration gave the verdict of
``record_1_3`` again, and its recorded figures equal release 1.3's::

   PASS  faults       12 of 12 items passed, 591 s
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

The ECO configuration::

   PASS  lock         1 of 1 items passed, 2 s
   PASS  rebuilt      10 of 10 items passed, 26 s
   PASS  frozen       6 of 6 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  equiv        6 of 6 items passed, 1511 s
   PASS  coverage     3 of 3 items passed, 1971 s
   PASS  rtl          7 of 7 items passed, 2327 s
   PASS  slack        96 of 96 items passed, 2608 s
   PASS  bench        16 of 16 items passed, 2706 s
   PASS  gatesim      24 of 24 items passed, 4224 s
   PASS  drc          3 of 3 items passed, 5303 s
   PASS  mutants      2 of 2 items passed, 5600 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 229 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs_eco: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 changes in ``base_layers``, ``pins``,
``pin_order``, ``outline``, ``ports`` and ``clock_tree``, and the goals read
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0
(at most 0) and ``nets_rerouted`` 34 (at most 34, the table's count). The
script's last lines::

   pass  eco_signoff  5286 s
   total 13557 s, open: none, failed: none
   26 passed, 0 open, 0 failed

Every own check passed on both layouts. On the ECO layout::

   scan shift PASS: 16 chains of 856 to 857 flops shift as described, no unknown after the first flush
   memory test on the netlist: 21 passed, 0 failed
   memory leads PASS: 20 leads from 64.6 to 77.5 ps at SS, inside 60 to 80 ps, and 31.8 to 38.9 ps at FF, with no window; hold at the memory inputs +11.2 ps at FF, at least 5 ps
   model-compare: model and mirror agree on 66 draws, 9146 primitives, their credits and their ERROR bits (24 draws raise ERROR)
   spare flops on the chains: 82 of 82
   PASS SLVT share 19.1% (at most 35%)

The comparator reach, the scan enable tree, the reset check, the patched
model's tests and utilization (56.37%) passed too. The floorplan check
reads the gate table, so that the 16 used spares are no longer held to a
tie and an open output (it fails with 49 findings without it).

Before and after
----------------

Release 1.3 from ``record_1_3``, release 1.4 from ``record_1_4``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, hold (sign-off)
     - +53.4 ps, +9.27 ps
     - +53.3 ps, +9.27 ps
   * - cells added, removed, resized, moved; nets rerouted
     - none
     - 0, 0, 0, 0; 34
   * - spare cells used
     - none
     - 16 of 615
   * - cell area, power at TT, wire length
     - 10,594.6 um2, 133.6 mW, 529,576 um
     - 10,594.6 um2, 133.6 mW, 530,072 um
   * - timed and excepted endpoints, exceptions
     - 139,741 and 622, 12
     - 139,745 and 628, 12
   * - cells of the synthesized netlist (equivalence reference)
     - 46,862
     - 46,887
   * - ``apb_pclk`` minimum period in the views, SS and FF
     - 652 ps, 337 ps
     - 748 ps, 374 ps
   * - bench throughput, small draws, latency
     - 3.979 a cycle, 1.97 cycles, 13 edges
     - 3.979 a cycle, 1.97 cycles, 13 edges

Setup and hold stay above the +32 ps and +7.5 ps that the change required.
The views differ from release 1.3's through the new APB decode, so they are
kept in ``views/eco``.

Not run, and open
-----------------

The release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of the commit that records these figures) was not run: at this session's
speed it takes about four hours, which did not fit. Release 1.4 is
therefore recorded, not released. The four surviving mutants of release 1.3 also
survive on the patched RTL. The own checks read hold at the macro inputs
at FF in functional mode only, as for release 1.3.
