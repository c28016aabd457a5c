# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/first_route/layout.png)

The picture is the first routed layout (run `first_route`, cells drawn
without their wires): the macro rows along the north and south edges in
facing pairs, the logic in the middle band, the draw and prepass pins on the
west edge and the 514 attribute-fetch pins on the east edge.

**Status: not signed off.** No whole `signoff run` has been made yet. The
RTL, testbench, protocol models and the flow through a first routed GDS
exist, and a partial sign-off of the routed layout passes placement, grid,
electrical, slack in all four modes at SS, TT and FF, and macros. RTL freeze
has not been declared and the outline is not yet fixed.

## Targets and results

Figures name the run that made them. "function" is the sign-off command's
lock, design, bench and mutants checks on commit `0d3729b` (the CI run of
that commit, also the commit of the bench and RTL that `b64bb7b` lands on);
"coverage" is its coverage check on the bench of `53e579e`; `trial_place`
and `first_route` are the layout runs recorded in [runs/](runs/), and
`first_route` is the layout of commit `b64bb7b`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | placement: func WNS +39.6 ps, TNS 0 (ideal clocks); routed and extracted: setup +26.7 ps at SS, hold +8.9 ps at FF (flow constraints) | `trial_place`, `first_route` |
| setup and hold in every mode, slow and fast corners | no negative slack | sign-off slack passes, 96 of 96 items (func, bist, shift and capture at SS, TT and FF) | `first_route`, partial sign-off |
| macro clock lead | 60 to 80 ps before the collar registers | 66.4 to 75.9 ps at SS, extracted | `first_route` |
| surviving primitives a cycle | at least 3.9 | 3.979 | function |
| culled primitives a cycle | at least 127 | 128.0 | function |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | function, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.97 | function |
| placed cells | about 51,000 | 65,562 at `WINDOW` 32 (60,204 at synthesis) | `trial_place` |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | 280.8 x 140.4 um core (2:1), 58.4% placed | `trial_place` |
| SLVT share | at most 35% | 13.6% at placement | `trial_place` |
| memory test | all 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 2,564 cycles; 21 of 21 cases (clean, and one stuck bit in each macro) | CI, `tests/bist` |
| scan | 16 chains within 10% | 16 chains of 833 to 834 flops, APB flops ahead of the lockup latch | `trial_place`, CI floorplan rules |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | function |
| coverage | 90% of lines and branches | 98.6% lines, 97.2% branches | coverage |
| equivalence | placed netlist proved equal to the RTL | equivalent (about 35 s) | CI |
| static IR drop | 3% per rail | not run | |
| routing | no violation | router: 0 violations; the sign-off's own routing check did not finish, and had written markers on M2 and M3 | `first_route` |
| DRC, LVS, antennas, power | sign-off | not run | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`), the review table with its covering runs, the two Murphi
models, the Python reference model, the full RTL at full size, the
self-checking testbench (12 runs, all passing), the constraints for func,
bist, shift and capture, and the flow from synthesis through placement,
timing repair, clock tree, routing and GDS. CI runs all of it through the
repaired placement, and the function checks, equivalence proof, early
constraint check and floorplan and scan rules pass there.

Open, each with its cause:

- Cell count: 65,562 placed cells against about 51,000, at the smallest
  accepted window. About 15,700 cells are inverters, because every flop of
  the kit has an inverting output only and synthesis keeps each register's
  polarity so that the equivalence and register checks can pair it. The
  scoreboard costs about 385 cells an entry against the 167 estimated.
- Capture mode: the locked limits give clk a 10 ns period only in shift, so
  the sign-off holds the capture mode (added after the second review) to
  1.111 ns. Listed in `signoff/pending` as a limit that misstates the
  requirements.
- Routing: the sign-off's own check of the routed layout (separate from the
  router's, which reports none) had written markers on M2 and M3 before it
  was stopped; its cause is not known yet. The clocks check did not finish.
- The memory clock branch uses 29 SLVT buffers, because in LVT 12 of the 20
  macro leads fell under 60 ps.
- Not yet run: the whole sign-off, the scan shift simulation through every
  chain, IR drop, DRC and LVS, the hand-off views (LEF, Liberty, SPEF) and
  RTL freeze with the final outline.

## Known weaknesses

- Six mutants survive the bench (the bars are met: 26 of 30 and 18 of 20).
  A reserved-topology draw written to the queue as a fan, a replay
  in-flight counter bit, a side-table full threshold, a segment-store chip
  enable stuck on, the draw intake's idle flag and one entry's epoch flag
  are not seen by any run.
- The Python reference model and the bench's SystemVerilog mirror of it are
  not compared on a shared set of vectors.
- Segment credits of records dropped as protocol errors are not returned
  when the record arrives after its draw's descriptor; the specification
  does not say which is right, and the bench accepts both.
- The bench ran once on a placed netlist from before the last change to the
  scan stitch (all 12 runs pass, in a 52-minute
  build), not on the routed one, and the equivalence proof covers the
  repaired netlist only.
- The memory clock leads moved by several picoseconds between layout runs,
  so the 60 to 80 ps window is not guaranteed for a changed placement.

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and
mutants), the reference model's own test, the memory-test simulation with
one stuck bit per macro, the four-state reset check, the flow from synthesis
through global placement and timing repair, the equivalence proof of that
netlist against the RTL, the early constraint check on the placed design and
the floorplan and scan rules, and closes with a count of passed and failed
steps. It takes about 13 minutes. Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn swap place repair` | the flow, one stage each, each saving its database under `build/` |
| `make cts global_route detail_route finish gds` | the back end, through a GDS |
| `make picture STAGE=...` | a picture of a stage's layout |
| `make model` | the two Murphi models of the prepass protocol (outside CI) |
| `make xcheck` | the four-state reset check |
| `scripts/bench.sh` | the testbench's twelve runs in Verilator |

The project needs the installed sign-off command `signoff` (its verdict is
the only sign-off), Verilator, OpenROAD, Yosys with read_slang, KLayout, and
the tools listed in [tools/README.rst](tools/README.rst), which also says
which of them runs each step. `build/` is a scratch folder, never committed.

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification of the block, with sizes, floorplan, clocks and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and the outcome where requests meet |
| [doc/units.rst](doc/units.rst) | signals between the units |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models and what they found |
| [runs/](runs/) | the table of layout runs and a record of each that decided something |
