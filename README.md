# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/final_route/layout.png)

The picture is the routed layout of run `final_route` (cells drawn without
their wires): the macro rows along the north and south edges in facing
pairs, the logic in the middle band, the draw and prepass pins on the west
edge and the 514 attribute-fetch pins on the east edge.

**Status: not signed off.** The whole sign-off on the final layout (run
`final_route`, commit `d7c778b`) ends in SIGNOFF OPEN: 27 groups pass and
one item stays open on the pending list, the capture mode's period, where
the specification's locked limits misstate the requirements (see Open).
Routing, DRC, LVS, IR drop, slack in every mode and the function checks
pass.

**RTL freeze.** The RTL is frozen at commit `de5d9ef`, the last change to
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test. At freeze the core was sized for 56% utilization and fixed
at 288.36 x 144.18 um (die 290.52 x 146.34 um, 42,515 um2), commit
`c63abe8`; the derivation is in `doc/plan.rst`, section Outline at RTL
freeze, and the die area is a goal of the sign-off configuration.

## Targets and results

Each figure names its run. `final_route` is the layout of commit `d7c778b`
(`make gds views`) and the whole sign-off on it; `freeze_route` is the first
whole sign-off, on commit `cc01ffb`. Both are recorded in [runs/](runs/).
"own" marks the project's own checks, run on the `final_route` layout.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | sign-off setup slack +51.1 ps, hold +7.5 ps (worst over modes and corners, extracted, 5% derates) | `final_route` |
| setup and hold in every mode, slow and fast corners | no negative slack | slack 96 of 96 items: func, bist, shift and capture at SS, TT and FF | `final_route` |
| port budgets, clocks and constraints | budgets from the mean clock arrival; skew at port registers within 5% or 30 ps | clocks 32 of 32 (skew 10.5 ps, port register skew 5.1 ps, clock slew 22.4 ps), constrained 33 of 33, exceptions 3 of 3, sdc 38 of 39 | `final_route` |
| capture mode period | scan at 100 MHz | timed at 10 ns; the sign-off's sdc item holds clk to 1.111 ns in capture, pending (see Open) | `final_route` |
| macro clock lead | 60 to 80 ps before the collar registers | 62.9 to 74.5 ps at SS, extracted | `final_route`, flow report |
| surviving primitives a cycle | at least 3.9 | 3.979 | `final_route`, bench |
| culled primitives a cycle | at least 127 | 128.0 | `final_route`, bench |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | `final_route` bench, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.97 | `final_route`, bench |
| placed cells | about 51,000 | 70,382 logic cells (taps and fill aside); 60,184 at synthesis | `final_route` |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | core 288.36 x 144.18 um, die 42,515 um2 (goal met); 56.29% routed | `final_route`, own utilization check |
| SLVT share | at most 35% | 15.1% | `final_route`, own Vt check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.88%, VSS 2.38% (estimate: the macros' power is the specification's 3 mW) | `final_route` |
| power | none given | 134 mW at TT in the workload run, 111 mW of it the macros (estimate) | `final_route` |
| memory test | 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 2,570 cycles in the bench; 21 of 21 cases (clean, and one stuck bit in each macro) | `final_route` bench, own |
| scan | 16 chains within 10%; macro ports controllable and observable | 16 chains of 833 and 834 flops; shift and 256 captures pass through every chain on the routed netlist; comparator structure passes | `final_route`, own |
| function on netlists | bench passes on the synthesized and routed netlists | gatesim 24 of 24 | `final_route` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `final_route` |
| coverage | 90% of lines and branches | 98.6% lines, 97.2% branches | `final_route` |
| equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 (30 of 42,040 points by 20,000 random cycles); CI proves the placed netlist | `final_route`, CI |
| clock crossings | each listed with its scheme | 13 of 13 | `final_route` |
| routing, DRC, LVS | no violation | router 0 violations; routing 6 of 6; drc 3 of 3 (54,685 markers in rules that stock blocks break too, not judged; 90 of 450 windows); lvs 7 of 7 (metal traced to cell pins, no device extraction in the kit) | `final_route` |
| four-state reset | no control output unknown after reset | 8 control outputs known | own (`make xcheck`) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (`make views`) | `final_route` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`, `doc/integration.rst`), the review table with each
finding's run and outcome, the two Murphi models, the Python reference
model, the full RTL at full size (frozen), the self-checking testbench (12
runs), the constraints for func, bist, shift and capture, and the flow from
synthesis to GDS and hand-off views on the fixed outline. The whole
sign-off has been run twice on routed GDS, and the project's own checks
(scan shift and capture through every chain, the comparator structure,
memory test with one stuck bit per macro, four-state reset, floorplan and
scan rules, Vt mix, utilization, the views) pass on the final layout.

Open, each with its cause:

- Capture period (`kembs_crs:sdc:period/capture` and its early form in
  `signoff/pending`): scan capture runs on the 10 ns scan clock, but the
  locked limits give `clk` a 10 ns period only in the shift mode, so the
  sign-off holds the capture mode (added after the second review) to
  1.111 ns. The limits misstate the requirements here; their `clk` entry
  for 10 ns needs the capture mode too. Capture itself meets timing at
  10 ns at every corner.
- `make signoff` has not been run end to end as one command. Its steps
  were run one at a time on commit `d7c778b`: the layout and views, the
  whole sign-off, and the own checks.

## Known weaknesses

- Placed logic cells: 70,382 against about 51,000, at the smallest
  accepted window (32). About 15,700 cells are inverters, because every
  flop of the kit has an inverting output only and synthesis keeps each
  register's polarity so that the equivalence and register checks can pair
  it. The scoreboard costs about 385 cells an entry against the 167
  estimated.
- Six mutants survive the bench (the bars are met: 26 of 30 and 18 of 20).
  A reserved-topology draw written to the queue as a fan, a replay
  in-flight counter bit, a side-table full threshold, a segment-store chip
  enable stuck on, the draw intake's idle flag and one entry's epoch flag
  are not seen by any run.
- Synthesis and repair put about 20 gates of the descriptor collars'
  comparator ahead of the test-mode bypass. Test mode cuts them off, so the
  comparator check passes, but their faults cannot be seen in scan.
- The scan capture simulation is random (256 captures); the structural
  comparator check is the exact one. The scan simulation has no delays, so
  it shows no hold problem from clock skew.
- The memory clock leads depend on a trim calibrated on the last layouts:
  the extraction put them 2 to 16 ps under the global-route estimate. A
  changed placement can move a lead out of the 60 to 80 ps window; the
  flow prints every lead at each stage.
- The hand-off timing models drop the crossing bounds given with `-to`, so
  they check `rst_n` and `test_scan_in[0]` against `apb_pclk`
  (`doc/integration.rst`).
- The Python reference model and the bench's SystemVerilog mirror of it are
  not compared on a shared set of vectors.
- Segment credits of records dropped as protocol errors are not returned
  when the record arrives after its draw's descriptor; the specification
  does not say which is right, and the bench accepts both.

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants and coverage), the reference model's own test, the memory-test
simulation with one stuck bit per macro, the four-state reset check, the
flow from synthesis through global placement and timing repair, the
equivalence proof of that netlist against the RTL, the early constraint
check on the placed design, the floorplan and scan rules, and the scan
simulation and comparator check on the repaired netlist, and closes with a
count of passed and failed steps. It takes about 15 minutes.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (about two hours at four jobs) and then the own checks on
the routed layout, and fails if any of them fails. Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn swap place repair` | the flow, one stage each, each saving its database under `build/` |
| `make cts global_route detail_route finish gds` | the back end, through a GDS |
| `make views` | LEF abstract, timing models at SS, TT and FF, netlist, SPEF, constraints and GDS in `build/views/`, checked |
| `make scan-shift` | scan shift and capture through every chain on the routed netlist; traces the chains into `build/scan/chains.txt` |
| `make comparator-reach` | the structural check of the memory-test comparators in capture |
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
| [doc/protocol_model.rst](doc/protocol_model.rst) | the Murphi models and what they found |
| [runs/](runs/) | the table of layout runs and a record of each that decided something |
| [tests/scan/README.rst](tests/scan/README.rst) | the scan simulation, the chain description and the comparator check |
