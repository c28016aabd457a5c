Two repairs in one layout (record_1_8, release_1_8)
===================================================

.. image:: record_1_8.png
   :width: 900

Release 1.7 still had two throughput faults, in inputs that its own bench
cases did not cover: strips and fans of two- and three-primitive records
at some draw lengths, and beats drawn from three sparse or empty word
pairs. The RTL was repaired for both, bench cases were added that fail
before the repairs, and the layout was built again from synthesis in the
same floorplan, pins, macro places and spare groups, with the same flow and
constraints. The picture shows the routed layout with the spare groups in
pink.

It was run twice, each one command on a clean clone beside the working
checkout, with an empty ``build/``::

   make signoff SIGNOFF_FLAGS=--record THREADS=4     # record_1_8, on f5363a8
   make signoff SIGNOFF_FLAGS=--release THREADS=4    # release_1_8, on 45d8e88

Faults and repairs
------------------

Short-segment strips and fans ran below one record a cycle (DR-57). A
draw of one instance wrapped its fetch back to record 3 whenever the fetch
reached the last record before the lanes had reached the tail, so three
records were read again that no lane needed, and the next draw's reads
waited behind them. At a draw boundary the last record's slot could not be
reused and the next draw's records 3 and up waited for tail slots in a
fixed order. A draw of two or three records ended before the next draw's
records had landed, because the walk read only one draw ahead. Now a
one-instance draw never wraps, the last record's slot is reused once the
draw can no longer wrap, the tail slots go to the next draw in the order
they are freed, and once the next draw is whole and fetched the free slots
take the draw after it. The walk grew by 27.6 um2 at synthesis (23
registers).

A beat drawn from three sparse or empty pairs was short (DR-58). The
compress formed each group from three pairs at most, and zero pairs took
places in that window. The replay now drops a pair without survivors as it
lands and puts the draw's last flag on its last non-zero pair by a count
of the draw's non-zero words. Every pair in the compress window then holds
a survivor, so a group of four spans at most four pairs, and the deeper
pairs need only a prefix that counts to three and a find-first. The first
layout of this repair missed the flow's setup by 88 ps, through the 128-bit
OR of the landing pair behind the read crossbar (the flow also times the
memory bypass paths from ``test_mode``). Each bank now tests its word
behind its bypass multiplexer, the flag passes the crossbar beside the
word, and the replay's counters take the late flag only as a select; the
flow's setup then read +19.9 ps. The two repairs together leave synthesis
19.6 um2 smaller than release 1.7.

.. list-table::
   :header-rows: 1

   * - bench case (run)
     - before the repairs
     - ``record_1_8``
     - bound
   * - two-primitive records, draws of 2, 3, 9 and 10 to 32 (``segments``)
     - 1.730, 1.761, 1.833, 2.040 to 2.056
     - 2.169, 2.087, 2.049, 2.065 to 2.069
     - 1.95
   * - three-primitive records, draws of 2, 3, 9 and 10 to 32 (``segments``)
     - 2.043, 2.286, 2.298, 2.653 to 3.012
     - 3.000, 3.000, 3.036, 3.048 to 3.051
     - 2.925
   * - pairs of 0/0/0/16, 1/1/1/13, 3/0/0/13, 0/1/2/13, 0/0/0/0/20 (``pairs``)
     - 3.241, 3.160, 3.200, 3.200, 3.368
     - 4.000, 3.908, 3.969, 3.938, 4.000
     - 3.9

The "before" figures are those of the bench cases on release 1.7's RTL, in
the commits that added them (``b869ca0``, ``1853de2``). The other bench
figures did not change, except culled stretches (128.3 to 130.0 a cycle,
since zero pairs no longer pass through the compress) and small draws
(1.97 to 1.88 cycles a draw): 3.979 primitives a cycle in the workload,
latency 13.

Layout on the way
-----------------

Each RTL state was laid out with ``make gds THREADS=4`` in a working build
(about five minutes). The trials of the compress repair read, in the
flow's timing after the fill:

.. list-table::
   :header-rows: 1

   * - state
     - flow setup
     - utilization
   * - OR of the landing pair behind the crossbar
     - -87.6 ps (``replay.reserved[2]``, from ``test_mode``)
     - 56.35%
   * - bank flags, write pointer from read pointer and count
     - +15.9 ps
     - 56.24%
   * - as committed, with the segment walk repair (``two_repairs``)
     - +19.9 ps (``replay.head[56]``)
     - 56.33%

With ``test_mode`` held low, as the sign-off's func mode holds it, the
first state read +12.9 ps at ``replay.reserved[2]`` and -30.0 ps on an
untouched draw intake path, without derates, because the repair had spent
its effort on the bypass paths. The committed state: synthesis 52,052
cells and 14,238 registers; after the tree 23 and 919 hold buffers from the
two hold repairs; global route overflow of 18 tracks on 18 gcell edges,
none short of tracks; detailed route 0 violations; flow setup +19.9 ps,
hold +9.7 ps. Its final DEF equals that of ``record_1_8``.

Sign-off
--------

``record_1_8`` (commit ``f5363a8``, ``--record``) ran 3,832 s and ended
SIGNOFF PASS, with 30 groups passing, frozen, antenna and levels not
applicable and the record group writing 75 figures. Lines from its
report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 7 s
   PASS  crossings    13 of 13 items passed, 111 s
   PASS  rtl          7 of 7 items passed, 986 s
   PASS  bench        16 of 16 items passed, 1066 s
   PASS  coverage     3 of 3 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  slack        96 of 96 items passed, 1293 s
   PASS  gatesim      24 of 24 items passed, 2545 s
   PASS  clocks       32 of 32 items passed, 2954 s
   PASS  drc          3 of 3 items passed, 3046 s
   PASS  mutants      2 of 2 items passed, 3132 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 357 s
   N/A   record       75 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

Own checks of ``record_1_8``::

   pass  layout  326 s
   pass  scan_shift  44 s
   pass  comparator_reach  5 s
   pass  memory_test  5 s
   pass  memory_test_netlist  10 s
   pass  memory_leads  53 s
   pass  scan_enable  71 s
   pass  model_compare  0 s
   pass  reset_x  1 s
   pass  floorplan_rules  70 s
   pass  vt_mix  1 s
   pass  utilization  2 s
   pass  signoff  3244 s
   total 3832 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The recorded figures were committed (``45d8e88``), and ``release_1_8`` ran
``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on a clean clone of that
commit beside the working checkout. It ran 4,209 s and ended SIGNOFF PASS
at the release bars. Lines from its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 12 s
   PASS  crossings    13 of 13 items passed, 228 s
   PASS  bench        16 of 16 items passed, 1300 s
   PASS  slack        96 of 96 items passed, 1404 s
   PASS  coverage     3 of 3 items passed, 1452 s
   PASS  rtl          7 of 7 items passed, 1777 s
   PASS  gatesim      24 of 24 items passed, 2940 s
   PASS  clocks       32 of 32 items passed, 3030 s
   PASS  drc          3 of 3 items passed, 3315 s
   PASS  mutants      2 of 2 items passed, 3409 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 320 s
   PASS  record       77 of 77 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

Own checks of ``release_1_8``::

   pass  layout  463 s
   pass  scan_shift  60 s
   pass  comparator_reach  10 s
   pass  memory_test  8 s
   pass  memory_test_netlist  12 s
   pass  memory_leads  73 s
   pass  scan_enable  83 s
   pass  model_compare  1 s
   pass  reset_x  0 s
   pass  floorplan_rules  100 s
   pass  vt_mix  2 s
   pass  utilization  3 s
   pass  signoff  3394 s
   total 4209 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The fault kept for a release, ``memory_lead_bypassed``, failed the memory
lead check as planted (``memory leads FAIL``). The final DEF of both runs
is the same file, and their figures are the same, the simulator's time
aside. Release 1.8 is commit ``45d8e88``.

The worst setup path at SS is again a chain of full adders in the draw
intake's first stage (``draw_intake.port_data[23]`` to
``draw_intake.stage1_low[20]``). Hold is worst at FF from a collar's
address register to its macro (``mask_store.banks[11].collar.addr_q[3]``
to ``addr_in[3]``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``record_1_7``
     - ``record_1_8``
   * - cells at synthesis, registers
     - 52,206, 14,232
     - 52,032, 14,238
   * - utilization of the frozen core
     - 56.17%
     - 56.33%
   * - cell area, routed
     - 10,510.3 um2
     - 10,578.3 um2
   * - placed logic cells, spares aside
     - 60,903
     - 61,609
   * - inverters, repair buffers, hold buffers
     - 10,090, 2,410, 1,181
     - 10,258, 2,861, 1,388
   * - setup, hold at sign-off
     - +55.8, +8.3 ps
     - +43.0, +8.6 ps
   * - clock slew at TT, port register skew
     - 41.9, 9.0 ps
     - 33.3, 14.4 ps
   * - memory clock leads at SS, FF
     - 65.9 to 74.3, 29.2 to 36.1 ps
     - 64.2 to 76.8, 30.3 to 34.9 ps
   * - hold at the macro inputs, FF (buffers, pins)
     - +10.6 ps (228, 118)
     - +11.1 ps (168, 95)
   * - scan enable hold at SS, FF
     - +89.3, +57.4 ps
     - +90.5, +51.8 ps
   * - scan chains
     - 894 and 895 flops
     - 894 and 895 flops
   * - SLVT share
     - 15.2%
     - 18.2%
   * - power at TT, workload run
     - 128.0 mW
     - 128.1 mW
   * - IR drop VDD, VSS
     - 1.89%, 2.27%
     - 1.93%, 2.45%
   * - DRC markers in rules that stock blocks break too (90 of 450 windows)
     - 58,120 in 16 rules
     - 57,261 in 16 rules
   * - points of the RTL comparison resting on random runs
     - 51 of 44,770
     - 56 of 44,784
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 20 of 20

Not run, and open
-----------------

- The placed cell count grew again: 61,609 logic cells and 615 spares
  against about 51,000 (20.8% over). Synthesis shrank, but the layout
  added 451 repair and 207 hold buffers more than release 1.7's.
- The four old surviving mutants stay unproved. The compress control
  mutants 98 and 107 of release 1.7 mutated logic that the compress no
  longer has, and their patches were removed; the mutation check of this
  RTL finds no survivor in control.
- The pair case with a first pair of 1 and a second of 7 still reads 3.879
  at seed 22 (3.938 at the bench's seed 5), and 1/1/1/13 reads 3.908 at
  every seed run (5, 22, 23, 31), because the first draws of a burst each
  start on their first pair alone.
- Trial layouts of the compress repair moved utilization between 56.24%
  and 56.82% and the flow's setup by about 20 ps with small RTL changes,
  mostly through the hold buffers of the tree step. 0.17 of a point is left
  under the own bar.
- The unit chain bench had not built since release 1.6 (its wrapper lacked
  the segment walk's newer ports); it builds again and passes, run by hand
  and not by ``make signoff``.
