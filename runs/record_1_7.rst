Three repairs in one layout (record_1_7, release_1_7)
=====================================================

.. image:: record_1_7.png
   :width: 900

Release 1.6 had three faults, each found by simulation at the ports. The
RTL was repaired for all three, a bench case was added for each, and the
layout was built again from synthesis in the same floorplan, pins, macro
places and spare groups, with the same flow and constraints. The picture
shows the routed layout with the spare groups in pink.

It was run twice, each one command on a clean clone beside the working
checkout, with an empty ``build/``::

   make signoff SIGNOFF_FLAGS=--record THREADS=4     # record_1_7, on 5854216
   make signoff SIGNOFF_FLAGS=--release THREADS=4    # release_1_7, on b86ff5f

A first start of ``record_1_7`` on commit ``a989fe1`` was stopped after its
layout step, because CI on that commit had shown the memory-test RTL bench
failing: that bench drives ``crs_regs`` without ``crs_apb`` and never let
the new reset view fall, so the core never armed (fixed in ``5854216``).

Faults and repairs
------------------

An access met by a short core reset before its request was raised ended
with ``apb_pslverr`` and still took effect (DR-54). The APB side reads the
core reset through one register of its own, so for up to one ``apb_pclk``
cycle after ``rst_n`` falls it still sees the core running and can raise
``req``. The core leaves a reset of a few ``clk`` cycles long before that,
and it used to arm as soon as it saw ``req`` low. The APB side now passes
its registered view of the reset to ``crs_regs`` through a ``crs_sync``,
and the core arms only after it has seen that view rise and fall and
``req`` low. The crossing list names the new register. The ``resets`` run
sweeps a pulse, a two-cycle and a five-cycle reset over 30 points of the
two ``apb_pclk`` cycles after the setup phase of a ``CONTROL`` write and of
a start written to ``BIST``. 60 of the 180 accesses took effect before the
repair and none after.

Strips and fans of segments shorter than four primitives ran below one
record a cycle once a draw had more than eight records (DR-55). A tail
slot of the segment walk went free only when lane 3 stood exactly on its
record's last primitive, so a beat over several short records left the
slots that it had passed held, and the next fetch waited. A tail slot now
goes free once its record is bounded and lane 3 of a full beat is at or
past its last primitive, and the fetch may take it in the same cycle, since
the read lands two cycles later. No register was added.

A beat drawn from sparse word pairs was short and never made up (DR-56).
The compress took each beat from the current pair and the head pair alone.
While those two hold fewer than four survivors and the draw goes on, the
pair behind the head now tops the beat up and enters the current half less
what the beat took, and while the output is held a draw that goes on past
the window waits for its next pair. This costs 216 registers and 1,658
cells at synthesis.

.. list-table::
   :header-rows: 1

   * - bench case (run)
     - before the repair
     - ``record_1_7``
     - bound
   * - 180 writes met by a core reset, taken (``resets``)
     - 60
     - 0
     - 0
   * - two-primitive records: 32, 32 x 16 instances, 16, 8 (``segments``)
     - 1.759, 1.777, 1.816, 2.040
     - 2.056, 2.196, 2.048, 2.065
     - 1.95
   * - pairs of 0/3/9, 1/2/9, 3/0/9, 0/0/12/4 survivors (``pairs``)
     - 3.024, 2.977, 3.000, 3.241
     - 3.959, 3.918, 3.959, 4.000
     - 3.9

The "before" figures are those of the bench cases on release 1.6's RTL, in
the commit that added them (``00e4299``). The other bench figures did not
change: 3.979 primitives a cycle in the workload, 128.3 culled, 1.97 cycles
a small draw, latency 13.

Layout on the way
-----------------

The layout was built with ``make gds THREADS=4`` in a working build (about
four and a half minutes), then ``make views`` and ``signoff run
signoff/kembs_crs.toml --only slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure``,
all of which passed:

- synthesis: 52,226 cells, 14,232 registers (was 49,772 and 14,013);
- after the tree: utilization 56.3% in the placer's count, 20 and 829
  hold buffers from the two hold repairs of that step;
- global route: overflow of 15 tracks on 15 gcell edges, none short of
  tracks; detailed route: 0 violations;
- after the fill: flow setup +43.1 ps, hold +11.1 ps; utilization 56.17%.

Its final DEF equals that of ``record_1_7`` and ``release_1_7``.

Sign-off
--------

``record_1_7`` (commit ``5854216``, ``--record``) ran 3,414 s and ended
SIGNOFF PASS, with 30 groups passing, frozen, antenna and levels not
applicable and the record group writing 52 figures. Lines from its
report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  crossings    13 of 13 items passed, 295 s
   PASS  bench        16 of 16 items passed, 995 s
   PASS  slack        96 of 96 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  gatesim      24 of 24 items passed, 2311 s
   PASS  clocks       32 of 32 items passed, 2617 s
   PASS  mutants      2 of 2 items passed, 2826 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 265 s
   N/A   record       52 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kembs_crs: 30 passed; not applicable: frozen, antenna, levels, record

Own checks of ``record_1_7``::

   pass  layout  311 s
   pass  scan_shift  45 s
   pass  comparator_reach  5 s
   pass  memory_test  5 s
   pass  memory_test_netlist  9 s
   pass  memory_leads  57 s
   pass  scan_enable  60 s
   pass  model_compare  1 s
   pass  reset_x  0 s
   pass  floorplan_rules  69 s
   pass  vt_mix  1 s
   pass  utilization  3 s
   pass  signoff  2848 s
   total 3414 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The recorded figures were committed (``b86ff5f``), and ``release_1_7`` ran
``make signoff SIGNOFF_FLAGS=--release THREADS=4`` on a clean clone of that
commit beside the working checkout. It ran 3,483 s and ended SIGNOFF PASS
at the release bars. Lines from its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  crossings    13 of 13 items passed, 406 s
   PASS  coverage     3 of 3 items passed, 926 s
   PASS  bench        16 of 16 items passed, 1063 s
   PASS  slack        96 of 96 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2888 s
   PASS  clocks       32 of 32 items passed, 2888 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 302 s
   PASS  record       54 of 54 items passed, 0 s
   SIGNOFF PASS kembs_crs: 31 passed; not applicable: frozen, antenna, levels

Own checks of ``release_1_7``::

   pass  layout  278 s
   pass  scan_shift  58 s
   pass  comparator_reach  5 s
   pass  memory_test  5 s
   pass  memory_test_netlist  14 s
   pass  memory_leads  61 s
   pass  scan_enable  57 s
   pass  model_compare  0 s
   pass  reset_x  1 s
   pass  floorplan_rules  64 s
   pass  vt_mix  2 s
   pass  utilization  1 s
   pass  signoff  2937 s
   total 3483 s, open: none, failed: none
   13 passed, 0 open, 0 failed

The fault kept for a release, ``memory_lead_bypassed``, failed the memory
lead check as planted (``memory leads FAIL``). The final DEF of both runs
is the same file, and their figures are the same, the simulator's time
aside. Release 1.7 is commit ``b86ff5f``.

The worst setup path at SS is again a chain of full adders in the draw
intake's first stage (``draw_intake.port_data[32]`` to
``draw_intake.stage1_high[20]``). Hold is worst at FF from a collar's
write data register to its macro (``desc_queue.collar_high.wdata_n_q[46]``
to ``wd_in[46]``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``record_1_6``
     - ``record_1_7``
   * - cells at synthesis, registers
     - 49,772, 14,013
     - 52,206, 14,232
   * - utilization of the frozen core
     - 55.34%
     - 56.17%
   * - cell area, routed
     - 10,166.1 um2
     - 10,510.3 um2
   * - placed logic cells, spares aside
     - 58,492
     - 60,903
   * - inverters, hold buffers
     - 10,183, 993
     - 10,090, 1,181
   * - setup, hold at sign-off
     - +31.7, +9.6 ps
     - +55.8, +8.3 ps
   * - clock slew at TT, port register skew at SS
     - 39.7, 14.9 ps
     - 41.9, 9.0 ps
   * - memory clock leads at SS, FF
     - 65.7 to 76.3, 32.0 to 39.1 ps
     - 65.9 to 74.3, 29.2 to 36.1 ps
   * - hold at the macro inputs, FF (buffers, pins)
     - +11.2 ps (178, 89)
     - +10.6 ps (228, 118)
   * - scan enable hold at SS, FF
     - +50.5, +33.5 ps
     - +89.3, +57.4 ps
   * - scan chains
     - 880 and 881 flops
     - 894 and 895 flops
   * - SLVT share
     - 15.1%
     - 15.2%
   * - power at TT, workload run
     - 127.4 mW
     - 128.0 mW
   * - IR drop VDD, VSS
     - 1.88%, 2.63%
     - 1.89%, 2.27%
   * - DRC markers in rules that stock blocks break too (90 of 450 windows)
     - 56,186 in 17 rules
     - 58,120 in 16 rules
   * - points of the RTL comparison resting on random runs
     - 29 of 44,110
     - 51 of 44,770

Not run, and open
-----------------

- The placed cell count grew further over the specification's figure:
  60,903 logic cells and 615 spares against about 51,000 (19.4% over).
  Most of the growth is the compress's third pair (the compress is 10,410
  routed cells).
- The four old surviving mutants and the two control mutants of the
  compress (98, 107) survive as before; the cycle counts that the mutant
  notes give for 98 and 107 were not measured again on the new compress.
- The pair case with a first pair of 1 and a second of 7 reads 3.879 at
  seed 22 (3.938 at the bench's seed 5), because the first two draws of
  the burst each start on their first pair alone; this was so on release
  1.6's RTL as well. Only seeds 5, 22 and 23 were run.
- Nine-record strips and fans of two- and three-primitive records with
  many instances still wait at each instance boundary (2.70 and 3.23 a
  cycle in a scratch measurement), above one record a cycle but below what
  the resident records would allow.
