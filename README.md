# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/release_1_0.png)

The picture is the routed layout of release 1.0 (cells drawn without their
wires): the macro rows along the north and south edges in facing pairs, the
logic in the middle band, the draw and prepass pins on the west edge and the
514 attribute-fetch pins on the east edge.

**Status: release 1.0, signed off.** One `make signoff` from a clean
checkout of commit `2ff6fcf` (run `closure_2`) gave SIGNOFF PASS: 30 groups
passed, four had nothing to judge, the eight faults planted for the
project's own checks were all caught, and every own check passed, with
`signoff/pending` empty. A second `make signoff`, at the release bars, from
a clean checkout of commit `82ef476` (run `release_1_0`, the same build
inputs) gave SIGNOFF PASS at the release level: 31 groups passed, every
recorded figure compared equal, the release-only fault was caught, and
every own check passed again. The figures below come from `closure_2` and
were confirmed equal by `release_1_0`; both runs are recorded in
[runs/release_1_0.rst](runs/release_1_0.rst), and
[doc/signoff.rst](doc/signoff.rst) states what was run and what was not.
Release 1.0 is commit `82ef476`, with the layout of `2ff6fcf`; the
repository keeps no tags.

**After release 1.0.** Main now routes with a hold margin of 11 ps in place
of 8 (commit `46d4aff`, timing models rebuilt in `ce6dc64`). One `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of `ce6dc64` (run
`closure_3`, [runs/closure_3](runs/closure_3/README.rst)) gave SIGNOFF
PASS with every own check passing: hold +7.6 ps and setup +32.8 ps at
sign-off, 69,867 placed cells, 56.34%. `runs/signoff.csv` holds that run's
figures. It is not a release: no release run was made of it.

**RTL freeze.** The RTL was frozen at commit `de5d9ef`, and the core was
then sized for 56% utilization and fixed at 288.36 x 144.18 um (die
290.52 x 146.34 um, 42,515 um2), commit `c63abe8`; the derivation is in
`doc/plan.rst`, section Outline at RTL freeze, and the die area is a goal of
the specification's locked limits. Two RTL changes came after the freeze,
each for a finding of the review of the first full pass
(`doc/design_review.rst`, DR-19 and DR-20): the test-mode bypass as its own
wrapper, and the credit of every dropped segment record. The RTL as signed
off is that of commit `95713aa`; the commits after it up to the release
change the layout flow, the views and the documents.

## Targets and results

The table gives release 1.0; `closure_3` changed only the figures in its
run record (hold, setup, cells, utilization, leads, wire). Each figure
names its run. `closure_2` is one `make signoff` from a clean
checkout of commit `2ff6fcf` (layout, views, the whole sign-off with
`--record`, and the own checks), recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). "own" marks the project's own
checks of that run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | sign-off setup slack +32.4 ps, hold +5.5 ps (worst over modes and corners, extracted, 5% derates) | `closure_2` |
| setup and hold in every mode, slow and fast corners | no negative slack | slack 96 of 96 items: func, bist, shift and capture at SS, TT and FF | `closure_2` |
| port budgets, clocks and constraints | budgets from the mean clock arrival; skew at port registers within 5% or 30 ps | clocks 32 of 32 (port register skew 8.5 ps, clock slew 24.1 ps), constrained 33 of 33, exceptions 3 of 3, sdc 39 of 39 | `closure_2` |
| scan shift and capture period | 100 MHz | clk and apb_pclk at 10 ns in shift and capture (sdc 39 of 39) | `closure_2` |
| macro clock lead | 60 to 80 ps before the collar registers | 62.5 to 75.0 ps at SS, extracted (banks 10 and 11 trimmed by the lead ECO) | `closure_2`, own |
| surviving primitives a cycle | at least 3.9 | 3.979 | `closure_2`, bench |
| culled primitives a cycle | at least 127 | 128.0 | `closure_2`, bench |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | `closure_2` bench, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.97 | `closure_2`, bench |
| placed cells | about 51,000 | 69,623 logic cells (taps and fill aside); 61,180 at synthesis | `closure_2` |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | core 288.36 x 144.18 um, die 42,515 um2 (goal met); 56.29% routed at freeze, 56.30% now | `closure_2`, own utilization check |
| SLVT share | at most 35% | 13.8% | `closure_2`, own Vt check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.88%, VSS 1.97% (estimate: the macros' power is the specification's 3 mW) | `closure_2` |
| power | none given | 134.5 mW at TT in the workload run (estimate: macro power as above) | `closure_2` |
| memory test | 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 21 of 21 cases on the routed netlist through the APB port (2,657 cycles from the start write) and on the RTL (2,572) | `closure_2`, own |
| scan | 16 chains within 10%; macro ports controllable and observable | 16 chains of 851 and 852 flops; shift and 256 captures pass through every chain on the routed netlist; every macro output bit drives only its bypass | `closure_2`, own |
| function on netlists | bench passes on the synthesized and routed netlists | gatesim 24 of 24 | `closure_2` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `closure_2` |
| coverage | 90% of lines and branches | 98.6% lines, 97.0% branches | `closure_2` |
| equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 (29 of 42,904 points by 20,000 random cycles); CI proves the placed netlist | `closure_2`, CI |
| clock crossings | each listed with its scheme | 13 of 13 | `closure_2` |
| routing, DRC, LVS | no violation | router 0 violations; routing 6 of 6; drc 3 of 3 (54,177 markers in 15 rules that stock blocks break too, not judged; 90 of 450 windows); lvs 7 of 7 (metal traced to cell pins, no device extraction in the kit) | `closure_2` |
| four-state reset | no control output unknown after reset | 8 control outputs known | `closure_2`, own |
| reference model | agrees with the bench's mirror | 66 draws, 7,419 primitives and credits agree | `closure_2`, own |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (`make views`); LEF and Liberty in `views/` equal the rebuilt ones (rebuilt 4 of 4) | `closure_2` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`, `doc/integration.rst`), the review tables with each
finding's run and outcome (DR-01 to DR-28), the two Murphi models, the
Python reference model and its comparison with the bench's mirror, the full
RTL, the self-checking testbench (12 runs), the constraints for func, bist,
shift and capture, the flow from synthesis through the memory lead ECO and
its hold repair to GDS and the hand-off views (LEF and Liberty committed in
`views/`), `make signoff` end to end from a clean checkout with SIGNOFF
PASS (run `closure_2`), and release 1.0 (run `release_1_0`).

Open: nothing in `signoff/pending`. The weaknesses below are known and
listed, not waived.

## Known weaknesses

- Placed logic cells: 69,623 against about 51,000, at the smallest
  accepted window (32). About 15,700 cells are inverters, because every
  flop of the kit has an inverting output only and synthesis keeps each
  register's polarity so that the equivalence and register checks can pair
  it. The scoreboard costs about 385 cells an entry against the 167
  estimated.
- Four mutants survive the bench (the bars are met: 26 of 30 and 20 of 20):
  a reserved-topology draw queued as a fan, a replay in-flight counter bit,
  the side-table full threshold and a segment-store chip enable stuck on.
  Reasoning from the RTL finds no output that they change (DR-21), but no
  proof was run, and 26 of 30 sits at the bar, so another draw could fail.
- Setup margin: +32.4 ps at sign-off, against +51.1 ps on the layout of the
  frozen RTL. The worst path (draw intake adder) did not change; the
  placement did. Repair with 40 ps of margin gave +40.3 ps for 1,700 more
  cells and a worse utilization, and was not taken (`runs/closure`).
- Hold margin of release 1.0: +5.5 ps at sign-off, against +7.7 ps in the
  closure run, whose margin rested on the hold buffers that pushed the
  utilization over its target. The worst end is a write-data pin of mask
  bank 10, where the sign-off reads the memory clock 2.4 ps later than the
  flow. Main's route hold margin of 11 ps gives +7.6 ps at 56.34% (run
  `closure_3`), which no release run has covered yet. Flat timing at the
  top may read hold inside the block a few ps lower.
- The scan capture simulation is random (256 captures); the structural
  comparator check is the exact one. The scan and memory-test simulations
  of the netlist have no delays, so they show no hold problem from clock
  skew.
- The lead ECO sizes a new buffer on estimated wires and relies on its next
  extraction round to correct the estimate; it stops the layout when three
  rounds do not bring a lead inside 62 to 78 ps.
- The timing models give `test_scan_in[0]` no arc (its only load is an
  `apb_pclk` flop's scan input) and the reset releases as setup and hold
  arcs, since the model writer has no recovery or removal type
  (`doc/integration.rst`).
- The memory clock lead, 62.5 to 75.0 ps at SS, is only 24 to 36 ps at FF,
  so it does not hold every macro input alone, as the architecture expects:
  122 of the 1,414 pins have hold buffers (226 in all). The plan's budget
  now counts the FF lead, and that correction has not been reviewed again.
- A segment record that arrives as its draw's tag credit goes back counts
  for the next draw with that tag (`doc/interface.rst`). The reference model
  and the RTL differ on the `ERROR` bit for a list draw's record that comes
  before its descriptor; their credits agree.

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants and coverage), the reference model's own test and its comparison
with the bench's mirror, the memory-test
simulation with one stuck bit per macro, the four-state reset check, the
flow from synthesis through global placement and timing repair, the
equivalence proof of that netlist against the RTL, the early constraint
check on the placed design, the floorplan and scan rules, and the scan
simulation and comparator check on the repaired netlist, and closes with a
count of passed and failed steps. It takes about 15 minutes.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (about two hours at four jobs) with the own checks on the
routed layout beside it, and fails if any of them fails; a failing own check
listed in `signoff/pending` counts as open. `SIGNOFF_FLAGS` passes options
to the sign-off command, such as `--record` or `--release`. Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn swap place repair` | the flow, one stage each, each saving its database under `build/` |
| `make cts global_route detail_route lead_eco finish gds` | the back end, through the memory lead ECO to a GDS |
| `make views` | LEF abstract, timing models at SS, TT and FF, netlist, SPEF, constraints and GDS in `build/views/`, checked |
| `make scan-shift` | scan shift and capture through every chain on the routed netlist; traces the chains into `build/scan/chains.txt` |
| `make comparator-reach` | the structural check of the memory-test comparators and bypasses in capture |
| `make memory-test-netlist` | the memory test through the APB port on the routed netlist, 21 cases |
| `make memory-leads` | the 20 memory clock leads on the final netlist and extraction |
| `make model-compare` | the reference model against the bench's mirror on `tests/cases` |
| `make views-commit` | copies the built LEF and Liberty into `views/` |
| `make xcheck` | the four-state reset check |
| `make picture STAGE=...` | a picture of a stage's layout |
| `make model` | the two Murphi models of the prepass protocol (outside CI) |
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
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins and supplies, port budgets, scan and memory-test access |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/signoff.rst](doc/signoff.rst) | what was run for sign-off, on which netlist, with what result, and what was not run |
| [views/](views/) | the hand-off LEF and port timing models, generated by `make views` |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models and what they found |
| [runs/](runs/) | the table of layout runs and a record of each that decided something |
| [tests/scan/README.rst](tests/scan/README.rst) | the scan simulation, the chain description and the comparator check |
