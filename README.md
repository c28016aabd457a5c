# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/release_1_1.png)

The picture is the routed layout of release 1.1 (cells drawn without their
wires): the macro rows along the north and south edges in facing pairs, the
logic in the middle band, the draw and prepass pins on the west edge and the
514 attribute-fetch pins on the east edge.

**Status: release 1.1, signed off.** Release 1.1 is commit `34357a6`.
One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit (run `release_1_1`) gave SIGNOFF PASS at the release level: 31
groups passed, three had nothing to judge, every recorded figure compared
equal (record 23 of 23), the ten faults planted for the project's own
checks were all caught, the release-only one included, nothing was left
unrun, and all 13 own checks passed, with `signoff/pending` empty. The
figures below come from `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of `0b16b60` (run `record_1_1`), which gave SIGNOFF PASS with
every own check passing. Both runs are recorded in
[runs/release_1_1.rst](runs/release_1_1.rst), and
[doc/signoff.rst](doc/signoff.rst) states what was run and what was not.
The repository keeps no tags.

**Release 1.1** keeps the layout of run `closure_3` (route hold margin of
11 ps) and adds what release 1.0 lacked for chip integration: scan enable
timed in capture mode and checked by `make scan-enable`, timing models of
scan shift and capture, reset release arcs written as recovery and removal,
a reference model that sets the `ERROR` bits as specified, and a sign-off
fault planted on a net name that synthesis keeps (`doc/design_review.rst`,
DR-29 to DR-33). Release 1.0 is commit `82ef476`
([runs/release_1_0.rst](runs/release_1_0.rst)).

**After release 1.1.** A cell account of the layout (`make cell-account`,
[runs/cell_account](runs/cell_account/README.rst)) finds that 9,790 of the
13,633 registers hold their value through a select that reads them back,
with 5,453 inverters that only feed those selects, and that a scoreboard
entry costs 426 cells against the 167 planned. A trial with load enables as
clock gates ([runs/trial_clock_gating](runs/trial_clock_gating/README.rst))
with the gates' test enables on scan enable, routed to GDS with 57,954
cells at the same utilization and +10.1 ps of setup in the flow, against
+23.6 ps for the release layout. Its scan and memory-test simulations,
the comparator check and the equivalence proof of its placed netlist
passed, and a whole sign-off on it passed every group that judges the
design (setup +33.0 ps, hold +9.6 ps, 22.2 mW in the standard cells
against 23.4 mW) and failed only on its missing views and on figures that
differ from release 1.1's record. Freeing the
registers of their names and polarity saved only 272 cells at synthesis
([runs/trial_register_policy](runs/trial_register_policy/README.rst)).
These are groundwork for recovering area; none of them changes the design.
The commits after `34357a6` add these records, the account's tables and
the release's own records, nothing that the build or the sign-off reads.

**RTL freeze.** The RTL was frozen at commit `de5d9ef`, and the core was
then sized for 56% utilization and fixed at 288.36 x 144.18 um (die
290.52 x 146.34 um, 42,515 um2), commit `c63abe8`; the derivation is in
`doc/plan.rst`, section Outline at RTL freeze, and the die area is a goal of
the specification's locked limits. Two RTL changes came after the freeze,
each for a finding of the review of the first full pass
(`doc/design_review.rst`, DR-19 and DR-20): the test-mode bypass as its own
wrapper, and the credit of every dropped segment record. The RTL as signed
off is that of commit `95713aa`; the commits after it up to release 1.1
change the layout flow, the constraints, the views, the reference model and
the documents.

## Targets and results

The table gives release 1.1. Each figure names its run. `record_1_1` is one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`0b16b60` (layout, views, the whole sign-off and the own checks), and
`release_1_1` the same at the release bars on `34357a6`, which found every
recorded figure equal; both are recorded in
[runs/release_1_1.rst](runs/release_1_1.rst). "own" marks the project's own
checks of that run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | sign-off setup slack +32.8 ps, hold +7.6 ps (worst over modes and corners, extracted, 5% derates) | `record_1_1` |
| setup and hold in every mode, slow and fast corners | no negative slack | slack 96 of 96 items: func, bist, shift and capture at SS, TT and FF | `record_1_1` |
| port budgets, clocks and constraints | budgets from the mean clock arrival; skew at port registers within 5% or 30 ps | clocks 32 of 32 (port register skew 8.6 ps, clock slew 24.1 ps), constrained 33 of 33, exceptions 3 of 3, sdc 39 of 39 | `record_1_1` |
| scan shift and capture period | 100 MHz | clk and apb_pclk at 10 ns in shift and capture (sdc 39 of 39) | `record_1_1` |
| scan enable | a buffer tree | timed in capture at 10 ns with 40% of the period as budget: 13,626 flops, tree 118.7 to 350.9 ps and slew 225.1 ps at SS, setup +5,464.6 ps, hold +37.4 ps at FF | `record_1_1`, own |
| macro clock lead | 60 to 80 ps before the collar registers | 63.1 to 74.7 ps at SS, extracted (banks 10 and 11 trimmed by the lead ECO) | `record_1_1`, own |
| surviving primitives a cycle | at least 3.9 | 3.979 | `record_1_1`, bench |
| culled primitives a cycle | at least 127 | 128.0 | `record_1_1`, bench |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | `record_1_1` bench, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.97 | `record_1_1`, bench |
| placed cells | about 51,000 | 69,867 logic cells (taps and fill aside); 61,160 at synthesis; where they go: `runs/cell_account` | `record_1_1` |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | core 288.36 x 144.18 um, die 42,515 um2 (goal met); 56.29% routed at freeze, 56.34% now | `record_1_1`, own utilization check |
| SLVT share | at most 35% | 13.8% | `record_1_1`, own Vt check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.88%, VSS 1.97% (estimate: the macros' power is the specification's 3 mW) | `record_1_1` |
| power | none given | 134.5 mW at TT in the workload run, 111.0 of it in the macros (estimate: macro power as above) | `record_1_1` |
| memory test | 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 21 of 21 cases on the routed netlist through the APB port (2,657 cycles from the start write) and on the RTL (2,572) | `record_1_1`, own |
| scan | 16 chains within 10%; macro ports controllable and observable | 16 chains of 851 and 852 flops; shift and 256 captures pass through every chain on the routed netlist; every macro output bit drives only its bypass | `record_1_1`, own |
| function on netlists | bench passes on the synthesized and routed netlists | gatesim 24 of 24 | `record_1_1` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | `record_1_1` |
| coverage | 90% of lines and branches | 98.6% lines, 97.0% branches | `record_1_1` |
| equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 (29 of 42,904 points by 20,000 random cycles); CI proves the placed netlist | `record_1_1`, CI |
| clock crossings | each listed with its scheme | 13 of 13 | `record_1_1` |
| routing, DRC, LVS | no violation | router 0 violations; routing 6 of 6; drc 3 of 3 (54,256 markers in 15 rules that stock blocks break too, not judged; 90 of 450 windows); lvs 7 of 7 (metal traced to cell pins, no device extraction in the kit) | `record_1_1` |
| four-state reset | no control output unknown after reset | 8 control outputs known | `record_1_1`, own |
| reference model | agrees with the bench's mirror | 66 draws: primitives, credits and `ERROR` bits agree (24 draws raise `ERROR`) | `record_1_1`, own |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (`make views`): LEF, SDC of each mode, and port timing models of func, shift and capture at SS, TT and FF, resets as recovery and removal; LEF and Liberty in `views/` equal the rebuilt ones (rebuilt 10 of 10) | `record_1_1` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`, `doc/integration.rst`), the review tables with each
finding's run and outcome (DR-01 to DR-33), the two Murphi models, the
Python reference model and its comparison with the bench's mirror, the full
RTL, the self-checking testbench (12 runs), the constraints for func, bist,
shift and capture, the flow from synthesis through the memory lead ECO and
its hold repair to GDS and the hand-off views (LEF and the timing models of
func, shift and capture committed in `views/`), `make signoff` end to end
from a clean checkout with SIGNOFF PASS, release 1.0 (run `release_1_0`)
and release 1.1 (run `release_1_1`).

Open: nothing in `signoff/pending`. The weaknesses below are known and
listed, not waived.

## Known weaknesses

- Placed logic cells: 69,867 against about 51,000, at the smallest
  accepted window (32). The cell account (`runs/cell_account`) puts 15,976
  cells in inverters and 9,790 in the selects that hold a register's value,
  since the kit has no flop with an enable and synthesis keeps each
  register's polarity so that the equivalence and register checks can pair
  it. A scoreboard entry costs 426 cells against the 167 estimated.
- Four mutants survive the bench (the bars are met: 26 of 30 and 20 of 20):
  a reserved-topology draw queued as a fan, a replay in-flight counter bit,
  the side-table full threshold and a segment-store chip enable stuck on.
  Reasoning from the RTL finds no output that they change (DR-21), but no
  proof was run, and 26 of 30 sits at the bar, so another draw could fail.
- Setup margin: +32.8 ps at sign-off, against +51.1 ps on the layout of the
  frozen RTL. The worst path (draw intake adder) did not change; the
  placement did. Repair with 40 ps of margin gave +40.3 ps for 1,700 more
  cells and a worse utilization, and was not taken (`runs/closure`).
- Hold margin: +7.6 ps at sign-off, at an address pin of mask bank 11 at
  FF. The sign-off reads hold at the macro inputs about 3 ps below the
  flow, which the route hold margin of 11 ps covers (`runs/closure_3`).
  Flat timing at the top may read hold inside the block a few ps lower.
- The scan capture simulation is random (256 captures); the structural
  comparator check is the exact one. The scan and memory-test simulations
  of the netlist have no delays, so they show no hold problem from clock
  skew.
- The lead ECO sizes a new buffer on estimated wires and relies on its next
  extraction round to correct the estimate; it stops the layout when three
  rounds do not bring a lead inside 62 to 78 ps.
- The models of the test modes are written without the crossing bounds, so
  their arcs of `test_scan_en` and `rst_n` on `apb_pclk` are same-edge
  checks, stricter than the block's own constraints; `test_mode` has no arc
  in any model and must be static (`doc/integration.rst`).
- The memory clock lead, 63.1 to 74.7 ps at SS, is only 24 to 36 ps at FF,
  so it does not hold every macro input alone, as the architecture expects,
  and 409 of the 994 hold buffers lie on the paths to 240 of the 1,414
  macro input pins (`runs/cell_account`). The plan's budget now counts the
  FF lead, and that correction has not been reviewed again.
- A segment record that arrives as its draw's tag credit goes back counts
  for the next draw with that tag (`doc/interface.rst`). The model
  comparison checks the `ERROR` bits against those that the bench's mirror
  derives from its counts; the RTL's `ERROR` register is checked by the
  bench's own `errors` run, not by that comparison.
- The record run of release 1.1 lay outside the working checkout's parent
  folder, so its lock group had nothing to compare (N/A); the release run
  compared it.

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
count of passed and failed steps. It takes about 12 minutes.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (about two hours at four jobs) with the own checks on the
routed layout beside it, and fails if any of them fails; a failing own check
listed in `signoff/pending` counts as open. `SIGNOFF_FLAGS` passes options
to the sign-off command, such as `--record` or `--release`. Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn swap place repair` | the flow, one stage each, each saving its database under `build/` |
| `make cts global_route detail_route lead_eco finish gds` | the back end, through the memory lead ECO to a GDS |
| `make views` | LEF abstract, timing models of func, shift and capture at SS, TT and FF, netlist, SPEF, constraints of each mode and GDS in `build/views/`, checked |
| `make scan-shift` | scan shift and capture through every chain on the routed netlist; traces the chains into `build/scan/chains.txt` |
| `make comparator-reach` | the structural check of the memory-test comparators and bypasses in capture |
| `make memory-test-netlist` | the memory test through the APB port on the routed netlist, 21 cases |
| `make memory-leads` | the 20 memory clock leads on the final netlist and extraction |
| `make scan-enable` | the scan enable tree in capture mode at SS and FF on the final netlist and extraction |
| `make cell-account` | cells and area of the routed layout by class, unit and scoreboard entry, in `build/cell_account/` |
| `make model-compare` | the reference model against the bench's mirror on `tests/cases` |
| `make views-commit` | copies the built LEF and the nine timing models into `views/` |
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
