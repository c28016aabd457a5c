# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/record_1_8.png)

The picture is the routed layout of run `record_1_8` (cells drawn without
their wires): the macro rows along the north and south edges in facing
pairs, the logic in the middle band, the draw and prepass pins on the west
edge and the 514 attribute-fetch pins on the east edge. The pink boxes mark
the 41 groups of spare cells.

**Status: release 1.8, signed off at the release bars.** The design as it
stands is commit `45d8e88`. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit (run `release_1_8`) gave SIGNOFF PASS:
31 groups passed, three had nothing to judge (frozen, antenna, levels),
the lock compared equal, every recorded figure compared equal (record 77
of 77), all 13 planted faults were caught, the one kept for a release
among them, and all 12 own checks passed. The figures were first recorded by `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of `f5363a8` (run `record_1_8`,
same layout, also SIGNOFF PASS), and `release_1_8` compared them again. Both
are in [runs/record_1_8.rst](runs/record_1_8.rst), and
[doc/signoff.rst](doc/signoff.rst) states what was run and what was not.
The repository keeps no tags.

Release 1.8 holds `FULL_REPLAY` and every repair listed in the review table
(DR-50 to DR-58, [doc/design_review.rst](doc/design_review.rst)); each
repair has a bench case that failed before it. Earlier releases and their
records: 1.7 `b86ff5f` ([runs/record_1_7.rst](runs/record_1_7.rst)),
1.6 `d288b0e` ([runs/record_1_6.rst](runs/record_1_6.rst)), 1.3 `9910ce6`
([runs/release_1_3.rst](runs/release_1_3.rst)), 1.2 `eb49fb2`, 1.1
`34357a6` and 1.0 `82ef476` (each with its `runs/release_1_N.rst`). Release
1.4 was the `FULL_REPLAY` bit made as a metal-only ECO on release 1.3; the
bit is now in the RTL, and the ECO's patches, scripts and configuration
stay in [eco/](eco/README.rst), outside the build, as they ran at commit
`b64c461`.

**RTL freeze.** The RTL was frozen at commit `de5d9ef`, and the core was
then sized for 56% utilization and fixed at 288.36 x 144.18 um (die
290.52 x 146.34 um, 42,515 um2), commit `c63abe8`; the derivation is in
`doc/plan.rst`, section Outline at RTL freeze, and the die area is a goal of
the specification's locked limits. The outline stays fixed through later
RTL changes, and the layout now fills 56.33% of it, within the own bar of
56.5%.

## Targets and results

Each figure names its run. `record_1_8` is one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `f5363a8` (layout,
views, the whole sign-off and the own checks), and `release_1_8` the same
command with `--release` on `45d8e88`, which rebuilt the same layout
and compared every recorded figure; both are in
[runs/record_1_8.rst](runs/record_1_8.rst). "own" marks the project's own
checks of that run, "bench" a figure of the testbench's runs within it.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | sign-off setup slack +43.0 ps (draw intake port register to its first stage, at SS), hold +8.6 ps (a collar's address register to its macro at FF), worst over modes and corners, extracted, 5% derates | `record_1_8` |
| setup and hold in every mode, slow and fast corners | no negative slack | slack 96 of 96 items: func, bist, shift and capture at SS, TT and FF | `record_1_8` |
| port budgets, clocks and constraints | budgets from the mean clock arrival; skew at port registers within 5% or 30 ps | clocks 32 of 32 (port register skew 14.4 ps at most, clock slew 33.3 ps at TT), constrained 33 of 33, exceptions 3 of 3, sdc 39 of 39 | `record_1_8` |
| scan shift and capture period | 100 MHz | clk and apb_pclk at 10 ns in shift and capture (sdc 39 of 39) | `record_1_8` |
| scan enable | a buffer tree | timed in capture at 10 ns with 40% of the period as budget: 16,150 pins (14,314 flops, 1,836 clock gates), tree 79.6 to 363.6 ps and slew 142.1 ps at SS, setup +5,477.3 ps at SS, hold +90.5 ps at SS and +51.8 ps at FF | `record_1_8`, own |
| macro clock lead | 60 to 80 ps before the collar registers | 64.2 to 76.8 ps at SS, extracted; 30.3 to 34.9 ps at FF, where hold at the macro inputs reads +11.1 ps with 168 hold buffers on 95 of the 1,414 pins | `record_1_8`, own |
| surviving primitives a cycle | at least 3.9 | 3.979 in the workload; 3.938 to 4.000 in the sparse first-pair cases, 3.908 to 4.000 in the sparse and empty pair patterns, 4.000 in the strip and fan cases of four-primitive segments | `record_1_8`, bench |
| strips and fans of short segments | one record a cycle, so at least 0.975 of the segment length with all records stored | two-primitive records 2.049 to 2.196, three-primitive records 3.000 to 3.051, over draws of 2 to 32 records (bench bounds 1.95 and 2.925) | `record_1_8`, bench |
| culled primitives a cycle | at least 127 | 130.0 | `record_1_8`, bench |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | `record_1_8` bench, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.88 | `record_1_8`, bench |
| core reset and APB accesses | an access met by a core reset ends with `apb_pslverr` and never takes effect | 0 of 180 writes met by a short core reset take effect | `record_1_8`, bench |
| placed cells | about 51,000 | 61,609 logic cells and 615 spare cells (taps and fill aside), 20.8% over without the spares; 52,032 at synthesis (open, see below) | `record_1_8` |
| spare cells | about 1% of the placed cells, on a grid denser over the control logic, flops in the chains | 615 (1.00%) in 41 groups; every logic cell within 23.8 um of a group in the control zone and 37.0 um elsewhere (limits 25 and 40); 82 of 82 spare flops clocked from `clk` and on the chains | `record_1_8`, own floorplan check |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | core 288.36 x 144.18 um, die 42,515 um2 (goal met); 56.29% routed at freeze, 56.33% now in the frozen core, within the 56.5% that the own check allows | `record_1_8`, own utilization check |
| SLVT share | at most 35% | 18.2% | `record_1_8`, own Vt check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.93%, VSS 2.45% (estimate: the macros' power is the specification's 3 mW) | `record_1_8` |
| power | none given | 128.1 mW at TT in the workload run (estimate: macro power as above) | `record_1_8` |
| memory test | 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 21 of 21 cases on the routed netlist through the APB port (2,657 cycles from the start write) and on the RTL (2,572) | `record_1_8`, own |
| scan | 16 chains within 10%; macro ports controllable and observable | 16 chains of 894 and 895 flops (82 spare flops among them); shift and 256 captures pass through every chain on the routed netlist; every macro output bit drives only its bypass | `record_1_8`, own |
| function on netlists | bench passes on the synthesized and routed netlists | gatesim 24 of 24 | `record_1_8` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 in control; the four old survivors not proved (DR-38 to DR-41) | `record_1_8`, `tests/mutants` |
| coverage | 90% of lines and branches | 99.0% lines, 97.8% branches | `record_1_8` |
| equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 (56 of 44,784 points by 64 random runs of 20,000 cycles); CI proves the repaired netlist | `record_1_8`, CI |
| clock crossings | each listed with its scheme | 13 of 13 | `record_1_8` |
| routing, DRC, LVS | no violation | routing 6 of 6 (0 violations); drc 3 of 3 (57,261 markers in 16 rules that stock blocks break too, not judged; 90 of 450 windows); lvs 7 of 7 (metal traced to cell pins, no device extraction in the kit) | `record_1_8` |
| four-state reset | no control output unknown after reset | 8 control outputs known | `record_1_8`, own |
| reference model | agrees with the bench's mirror | 66 draws: primitives, credits and `ERROR` bits agree (24 draws raise `ERROR`) | `record_1_8`, own |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (`make views`): LEF, SDC of each mode, and port timing models of func, shift and capture at SS, TT and FF, each written in a session of its own corner, resets as recovery and removal; LEF and Liberty in `views/` equal the rebuilt ones (rebuilt 10 of 10) | `record_1_8` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`, `doc/integration.rst`), the review tables with each
finding's run and outcome (DR-01 to DR-58), the two Murphi models, the
Python reference model and its comparison with the bench's mirror, the full
RTL with `FULL_REPLAY` and the repairs of DR-50 to DR-58, the
self-checking testbench (12 runs) with a case for each repair, the unit
benches, the constraints for func, bist, shift and capture, the flow from
synthesis with clock gating through the memory lead ECO and its hold repair
to GDS and the hand-off views (LEF and the timing models of func, shift and
capture committed in `views/`), the spare cells and their checks, `make
signoff` end to end from a clean checkout, the utilization of the frozen
core (56.33% against the own bar of 56.5%), and releases 1.0 to 1.3 and 1.6
to 1.8. No row stands in `signoff/pending`, so the file is removed until an
item is open again.

Open, with their best figures below: the placed cell count (61,609 logic
cells and 615 spares against about 51,000) and the four old surviving
mutants, which stay unproved. The other weaknesses below are known and
listed, not waived. The tools that run each step are listed in
[tools/README.rst](tools/README.rst).

## Known weaknesses

- Placed logic cells: 61,609 without the 615 spare cells, against about
  51,000 (20.8% over), at the smallest accepted window (32), in the layout
  of `record_1_8`. Release 1.3 had 56,324 (10.4% over). `FULL_REPLAY` and
  the repairs of DR-50 to DR-58 take synthesis from 46,862 to 52,032
  cells. The account of this layout (`make cell-account` on the layout of
  `two_repairs`, whose final DEF equals `record_1_8`'s) reads 14,238
  registers, 1,836 clock gates, 10,258 inverters, 2,861 repair buffers and
  1,388 hold buffers, and 11,247 cells in the compress. The attempts
  below were made on the RTL of release 1.1. Attempts: clock gates from synthesis
  (69,867 to 57,954, kept), synthesis at its highest effort (to 56,360,
  kept), registers free of their names and polarity (272 fewer at
  synthesis, not kept: the register check could not pair them), placement
  without its own buffering (268 fewer for more area and 20 ps less setup,
  not kept), scan chains ordered by clock gate (fewer hold buffers but a
  larger tree, 393 more, not kept), and the scoreboard's counters made once
  per write port instead of in every entry (53 fewer at synthesis, since
  synthesis then left those counters without clock gates; not kept)
  (`runs/area_recovery`, `runs/trial_register_policy`). What limits it (`runs/cell_account_1_2`):
  13,633 registers and 1,744 clock gates; a scoreboard entry at 319 cells
  against 167 estimated, since each entry keeps four counters with their
  sums made ahead of the late word and record writes; 9,462 inverters,
  most after registers, since the kit's flops have an inverting output
  only and synthesis keeps each register's polarity; 1,456 hold buffers,
  most on shift paths between registers behind different clock gates. In
  release 1.3 the same account (`make cell-account` on `record_1_3`) reads
  9,261 inverters, 1,610 hold buffers and 319 cells a scoreboard entry. The
  RTL is that of release 1.1; nothing of the function was cut.
- Synthesis inserts the clock gates; the RTL instantiates none.
  `crs_clock_gate` stays the wrapper for a gate that the RTL would write, so
  that the RTL names no library cell. In capture the gates work as in func,
  so a capture clocks a gated register only where its enable is 1.
- Four old mutants survive the bench (numbered 5, 7, 17 and 26 by the
  current mutation check): a reserved-topology draw queued as a fan, a
  replay in-flight counter bit, the side-table full threshold and a
  segment-store chip enable stuck on (`tests/mutants/README.rst`). Mutant 99 of the segment walk gives wrong
  primitives and is caught by a long random case of the `segments` run; its
  catch rests on the volume of that traffic, not on a targeted input.
  Equivalence checks from reset of the whole block end with no answer after
  about 900 s for each of them, and so does the check of the unmutated RTL
  against its own netlist, so none is proved (DR-38 to DR-41,
  `tests/mutants`). For the queued topology and the chip enable the checker
  finds a difference at the memory macro pins, which no port shows. Bench
  checks on those pins killed both, but they reach inside the design, which
  the sign-off refuses, so they were not kept. 26 of 30 sits just above the
  bar of 85%, so another draw could fail.
- Hold margin: +8.6 ps at sign-off, from a collar's address register to
  its macro's input at FF. The branches behind the clock gates arrive at
  other times than their neighbours, which the hold repair covers with
  1,388 buffers, 168 of them on 95 macro input pins (DR-43). Flat timing at the
  top may read hold inside the block a few ps lower.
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
- The memory clock lead, 64.2 to 76.8 ps at SS, is 30.3 to 34.9 ps at FF
  on the extraction, so it does not hold every macro input alone, as the
  architecture expects; 168 hold buffers cover 95 of the 1,414 pins. The
  constraints derate the macros' delays by 10% but not their hold check, so
  the timer takes the typical 50 ps hold where the plan counts 55 ps; the
  memory-lead check asks +5 ps of hold at FF to keep the difference, and
  the sign-off's own hold at those pins is read against 50 ps (DR-42).
- The sign-off configuration gives the spare cells no entry: its structure
  and equivalence checks find nothing in them, and an `[[allow]]` entry
  naming them fails as matching no finding (DR-37). The spare flops are
  kept free of dont_touch, since the tree builder does not clock a
  dont_touch flop, so only the floorplan check keeps them from a repair.
- A segment record that arrives as its draw's tag credit goes back counts
  for the next draw with that tag (`doc/interface.rst`). The model
  comparison checks the `ERROR` bits against those that the bench's mirror
  derives from its counts; the RTL's `ERROR` register is checked by the
  bench's own `errors` run, not by that comparison.
- The sign-off's crossing check stops at a flop's clear pin, so it cannot
  see a reset that is then read as data in another clock (reset-domain
  crossings are outside it). With the core reset's entry narrowed to its two
  destination flops, it passed release 1.3's netlist as well, which has the
  fault of DR-51. The unit bench `tests/unit/run_apb_reset.sh` is the check
  that sees it, on the RTL only; on the netlists the `resets` run checks the
  outcome of accesses met by a core reset, which zero-delay simulation
  cannot split. The APB side's view of the core reset now also enters the
  core through a `crs_sync` (DR-54), which the check sees as a synchronizer
  of the request's entry.
- An access to a core register after a core reset gets `apb_pslverr` until
  the third `apb_pclk` edge after the core leaves reset, one edge later than
  before the APB side registered its view of the reset.
- A draw on an idle block starts on its first pair alone, to keep the
  latency, so the first draws of a burst queued with the output closed can
  each lose a beat: the case of a first pair of 1 survivor and a second of
  7 reads 3.938 at the bench's seed and 3.879, under the target of 3.9, at
  seed 22 (seeds 5, 22, 23 and 31 were run), and the pattern 1/1/1/13
  reads 3.908 at every seed run. In steady state the compress gives four
  lanes a cycle on that pattern. Its own limits lie only in sparse pairs,
  where one pair read a cycle already bounds the rate near one or two: the
  head refills a cycle late after a group that takes the head and both
  entries behind it, and a group that ends exactly on the fourth pair
  leaves an empty current pair for the next one.
- The layout's area and slack move with small RTL changes: in trial
  layouts of the compress repair, utilization ranged from 56.24% to 56.82%
  and the flow's setup slack by about 20 ps, mostly through the number of
  hold buffers that the clock tree step inserts on shift paths (900 to
  2,900). The own bar of 56.5% leaves 0.17 of a point (about 70 um2) over
  this layout, so a later RTL change may need area recovered first.
- Strips and fans with 64 four-primitive records an instance need as many
  reads as cycles, so their rate sits at the segment store's limit (4.000
  in the bench; about 3.93 with other traffic in a scratch measurement on
  release 1.7's RTL, not repeated).
  Records streamed while earlier draws are walked give one record every two
  cycles (the interface specification, Latency and throughput). Nine-record
  strips and fans of two- and three-primitive records with many instances
  wait at each instance boundary for the last record's slot (2.70 and 3.25
  a cycle in a scratch measurement), above one record a cycle but below
  what the resident records would allow.

## Building and testing

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants and coverage), the reference model's own test and its comparison
with the bench's mirror, the memory-test
simulation with one stuck bit per macro, the four-state reset check, the
unit bench of the APB side's view of a core reset, the flow from synthesis through global placement and timing repair, the
equivalence proof of that netlist against the RTL, the early constraint
check on the placed design, the floorplan and scan rules, and the scan
simulation and comparator check on the repaired netlist, and closes with a
count of passed and failed steps. It took 492 s on a clean clone of
`f5363a8` on this machine, beside a sign-off run.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (3,244 s at four jobs in `record_1_8`, 64 minutes in all) with the own
checks on the routed layout beside it, and fails if any of them fails; a failing own check
listed in `signoff/pending` counts as open. `SIGNOFF_FLAGS` passes options
to the sign-off command, such as `--record` or `--release`. Other targets:

| target | what it does |
|---|---|
| `make synth floorplan pdn swap spares place repair` | the flow, one stage each, each saving its database under `build/` |
| `make cts global_route detail_route lead_eco finish gds` | the back end, through the memory lead ECO to a GDS |
| `make views` | LEF abstract, timing models of func, shift and capture at SS, TT and FF, netlist, SPEF, constraints of each mode and GDS in `build/views/`, checked |
| `make scan-shift` | scan shift and capture through every chain on the routed netlist; traces the chains into `build/scan/chains.txt` |
| `make comparator-reach` | the structural check of the memory-test comparators and bypasses in capture |
| `make memory-test-netlist` | the memory test through the APB port on the routed netlist, 21 cases |
| `make memory-leads` | the 20 memory clock leads at SS and FF and hold at the memory inputs at FF, on the final netlist and extraction |
| `make scan-enable` | the scan enable tree in capture mode at SS and FF on the final netlist and extraction |
| `make cell-account` | cells and area of the routed layout by class, unit and scoreboard entry, in `build/cell_account/` |
| `make model-compare` | the reference model against the bench's mirror on `tests/cases` |
| `make views-commit` | copies the built LEF and the nine timing models into `views/` |
| `make xcheck` | the four-state reset check |
| `make picture STAGE=...` | a picture of a stage's layout |
| `make model` | the two Murphi models of the prepass protocol (outside CI) |
| `tests/unit/run_apb_reset.sh` | the unit bench of the APB side's view of a core reset (two copies, the reset 10 ps either side of an edge) |
| `make mutant-proofs`, `make mutant-proofs-open` | the surviving mutants against the RTL from reset in the equivalence checker (outside CI; `tests/mutants`) |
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
