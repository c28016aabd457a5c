# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/record_1_6.png)

The picture is the routed layout of run `record_1_6` (cells drawn without
their wires): the macro rows along the north and south edges in facing
pairs, the logic in the middle band, the draw and prepass pins on the west
edge and the 514 attribute-fetch pins on the east edge. The pink boxes mark
the 41 groups of spare cells.

**Status: release 1.6, signed off at the release bars.** The design as it
stands is commit `d288b0e`. One `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout of that commit (run `release_1_6`) gave SIGNOFF PASS:
31 groups passed, three had nothing to judge (frozen, antenna, levels),
the lock compared equal, every recorded figure compared equal (record 37
of 37), all 13 planted faults were caught, the one kept for a release
among them, and all 12 own checks passed. The
figures were first recorded by `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of `072ddc8` (run `record_1_6`, same layout, also SIGNOFF
PASS), and `release_1_6` compared them again. Both are in
[runs/record_1_6.rst](runs/record_1_6.rst); [doc/signoff.rst](doc/signoff.rst)
states what was run and what was not. The repository keeps no tags.

**Since release 1.3.** The RTL changed, and the layout was built again from
it in release 1.3's floorplan, pins, macro places and spare groups:

- `FULL_REPLAY`, bit 0 of a new `CONTROL` register at 0x018, makes every draw
  replay in full. It was first made as a metal-only ECO on release 1.3 from
  spare cells (release 1.4, recorded by `record_1_4` and never run at the
  release bars); it is now in the RTL, and the ECO's patches, scripts and
  configuration stay in [eco/](eco/README.rst), outside the build, as they
  ran at commit `b64c461`.
- The five handshake outputs are gated by the core reset synchronizer, so no
  port takes or sends a transfer at the first clock edge of a core reset
  (DR-50).
- The APB side registers its view of the core reset once, so an edge that
  meets the reset cannot split its state machine (DR-51).
- The compress fills a draw's first beat from two word pairs, so a draw whose
  first pair holds fewer than four survivors no longer loses a beat (DR-52).
- The segment walk keeps the first records of a long draw resident and
  fetches the next draw's records ahead, so strips and fans keep one record
  a cycle across instance and draw boundaries (DR-53).
- The layout bars the double-clocked clock gate sizes, which the tree
  builder had given every clock gate (0.70 um2 each against 0.28 to 0.32
  for the sizes that it now picks). The layout of these RTL changes filled
  57.35% of the frozen core with them (run `signoff_1_5`, SIGNOFF OPEN on
  the own utilization bar of 56.5%) and fills 55.34% without them
  ([runs/record_1_6.rst](runs/record_1_6.rst)).

Release 1.6 is commit `d288b0e` ([runs/record_1_6.rst](runs/record_1_6.rst)).
The first layout of these RTL changes (runs `record_1_5` and `signoff_1_5`,
[runs/record_1_5.rst](runs/record_1_5.rst)) was not released.
Release 1.3 is commit `9910ce6` ([runs/release_1_3.rst](runs/release_1_3.rst)),
release 1.2 commit `eb49fb2` ([runs/release_1_2.rst](runs/release_1_2.rst)),
release 1.1 commit `34357a6` ([runs/release_1_1.rst](runs/release_1_1.rst)),
release 1.0 commit `82ef476` ([runs/release_1_0.rst](runs/release_1_0.rst)).

**RTL freeze.** The RTL was frozen at commit `de5d9ef`, and the core was
then sized for 56% utilization and fixed at 288.36 x 144.18 um (die
290.52 x 146.34 um, 42,515 um2), commit `c63abe8`; the derivation is in
`doc/plan.rst`, section Outline at RTL freeze, and the die area is a goal of
the specification's locked limits. Two RTL changes came after the freeze
for findings of the review of the first full pass (DR-19 and DR-20), and
the changes above after release 1.3. The outline stays fixed: the
utilization was 56.37% in release 1.3, rose to 57.35% with the RTL changes
and is 55.34% with the smaller clock gates.

## Targets and results

Each figure names its run. `release_1_6` is one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit `d288b0e` (layout,
views, the whole sign-off at the release bars and the own checks), recorded
in [runs/record_1_6.rst](runs/record_1_6.rst). "own"
marks the project's own checks of that run, "bench" a figure of the
testbench's runs within it.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | sign-off setup slack +31.7 ps (draw intake port register to its first stage, at SS), hold +9.6 ps (scan input to the first flop of chain 12 at FF), worst over modes and corners, extracted, 5% derates | `release_1_6` |
| setup and hold in every mode, slow and fast corners | no negative slack | slack 96 of 96 items: func, bist, shift and capture at SS, TT and FF | `release_1_6` |
| port budgets, clocks and constraints | budgets from the mean clock arrival; skew at port registers within 5% or 30 ps | clocks 32 of 32 (port register skew 14.9 ps at SS, clock slew 39.7 ps at TT), constrained 33 of 33, exceptions 3 of 3, sdc 39 of 39 | `release_1_6` |
| scan shift and capture period | 100 MHz | clk and apb_pclk at 10 ns in shift and capture (sdc 39 of 39) | `release_1_6` |
| scan enable | a buffer tree | timed in capture at 10 ns with 40% of the period as budget: 15,892 pins (14,089 flops, 1,803 clock gates), tree 126.3 to 350.1 ps and slew 154.8 ps at SS, setup +5,444.1 ps at SS, hold +50.5 ps at SS and +33.5 ps at FF | `release_1_6`, own |
| macro clock lead | 60 to 80 ps before the collar registers | 65.7 to 76.3 ps at SS, extracted; 32.0 to 39.1 ps at FF, where hold at the macro inputs reads +11.2 ps with 178 hold buffers on 89 of the 1,414 pins | `release_1_6`, own |
| surviving primitives a cycle | at least 3.9 | 3.979 in the workload; 3.938 to 4.000 in the sparse first-pair cases and 3.976 to 4.000 in the strip and fan cases | `release_1_6`, bench |
| culled primitives a cycle | at least 127 | 128.3 | `release_1_6`, bench |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | `release_1_6` bench, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.97 | `release_1_6`, bench |
| placed cells | about 51,000 | 58,492 logic cells and 615 spare cells (taps and fill aside), 14.7% over without the spares; 49,752 at synthesis (open, see below) | `release_1_6` |
| spare cells | about 1% of the placed cells, on a grid denser over the control logic, flops in the chains | 615 (1.05%) in 41 groups; every logic cell within 23.7 um of a group in the control zone and 37.0 um elsewhere (limits 25 and 40); 82 of 82 spare flops clocked from `clk` and on the chains | `release_1_6`, own floorplan check |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | core 288.36 x 144.18 um, die 42,515 um2 (goal met); 56.29% routed at freeze, 55.34% now in the frozen core, within the 56.5% that the own check allows | `release_1_6`, own utilization check |
| SLVT share | at most 35% | 15.1% | `release_1_6`, own Vt check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.88%, VSS 2.63% (estimate: the macros' power is the specification's 3 mW) | `release_1_6` |
| power | none given | 127.4 mW at TT in the workload run (estimate: macro power as above) | `release_1_6` |
| memory test | 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 21 of 21 cases on the routed netlist through the APB port (2,657 cycles from the start write) and on the RTL (2,572) | `release_1_6`, own |
| scan | 16 chains within 10%; macro ports controllable and observable | 16 chains of 880 and 881 flops (82 spare flops among them); shift and 256 captures pass through every chain on the routed netlist; every macro output bit drives only its bypass | `release_1_6`, own |
| function on netlists | bench passes on the synthesized and routed netlists | gatesim 24 of 24 | `release_1_6` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 in control; the four old survivors not proved (DR-38 to DR-41), two new ones in the compress change only the rate | `release_1_6`, `tests/mutants` |
| coverage | 90% of lines and branches | 99.0% lines, 97.6% branches | `release_1_6` |
| equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 (29 of 44,110 points by 64 random runs of 20,000 cycles); CI proves the repaired netlist | `release_1_6`, CI |
| clock crossings | each listed with its scheme | 13 of 13 | `release_1_6` |
| routing, DRC, LVS | no violation | routing 6 of 6 (0 violations); drc 3 of 3 (56,186 markers in 17 rules that stock blocks break too, not judged; 90 of 450 windows); lvs 7 of 7 (metal traced to cell pins, no device extraction in the kit) | `release_1_6` |
| four-state reset | no control output unknown after reset | 8 control outputs known | `release_1_6`, own |
| reference model | agrees with the bench's mirror | 66 draws: primitives, credits and `ERROR` bits agree (24 draws raise `ERROR`) | `release_1_6`, own |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (`make views`): LEF, SDC of each mode, and port timing models of func, shift and capture at SS, TT and FF, each written in a session of its own corner, resets as recovery and removal; LEF and Liberty in `views/` equal the rebuilt ones (rebuilt 10 of 10) | `release_1_6` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`, `doc/integration.rst`), the review tables with each
finding's run and outcome (DR-01 to DR-53), the two Murphi models, the
Python reference model and its comparison with the bench's mirror, the full
RTL with `FULL_REPLAY` and the four repairs, the self-checking testbench (12
runs) with a case for each repair, the unit bench of the APB side's reset
view, the constraints for func, bist, shift and capture, the flow from
synthesis with clock gating through the memory lead ECO and its hold repair
to GDS and the hand-off views (LEF and the timing models of func, shift and
capture committed in `views/`), the spare cells and their checks, `make
signoff` end to end from a clean checkout, the utilization of the frozen
core (55.34% against the own bar of 56.5%), and releases 1.0, 1.1, 1.2,
1.3 and 1.6. No row stands in `signoff/pending`, so the file is removed
until an item is open again.

Open, with their best figures below: the placed cell count (58,492
logic cells and 615 spares against about 51,000), the four old surviving
mutants, which stay unproved, and two new control mutants of the compress,
which change only the rate. The other weaknesses below are known and
listed, not waived. The tools that run each step are listed in
[tools/README.rst](tools/README.rst).

## Known weaknesses

- Placed logic cells: 58,492 without the 615 spare cells, against about
  51,000 (14.7% over), at the smallest accepted window (32), in the layout
  of `release_1_6`. Release 1.3 had 56,324 (10.4% over); `FULL_REPLAY` and
  the four repairs take synthesis from 46,862 to 49,752 cells, and the same
  account on the new layout (`make cell-account` on the layout of
  `clock_gate_sizes`, whose final DEF equals `release_1_6`'s) reads 14,013
  registers, 1,803 clock gates, 10,183 inverters and 993 hold buffers
  (2,463 with the double-clocked gates of `signoff_1_5`). The attempts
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
  segment-store chip enable stuck on. Two control mutants of the new
  compress logic (98 and 107) survive too: they only cost cycles, in inputs
  where the specification sets no bound that the design itself meets
  (`tests/mutants/README.rst`). Mutant 99 of the segment walk gives wrong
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
- Hold margin: +9.6 ps at sign-off, from a scan input port to the first
  flop of its chain at FF. The branches behind the clock gates arrive at
  other times than their neighbours, which the hold repair covers with 993
  buffers, 178 of them on 89 macro input pins (DR-43). Flat timing at the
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
- The memory clock lead, 65.7 to 76.3 ps at SS, is 32.0 to 39.1 ps at FF
  on the extraction, so it does not hold every macro input alone, as the
  architecture expects; 178 hold buffers cover 89 of the 1,414 pins. The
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
  cannot split.
- An access to a core register after a core reset gets `apb_pslverr` until
  the third `apb_pclk` edge after the core leaves reset, one edge later than
  before the APB side registered its view of the reset.
- The compress window holds two word pairs. A draw on an idle block starts
  on its first pair alone, to keep the latency, and a zero pair between
  sparse pairs still leaves a beat short: pairs of 0, 3 and 9 survivors run
  at 3.024 a cycle, and pairs of 4, 0, 2, 6 and 2, 0, 6 at 3.07 and 2.67,
  where one pair read a cycle bounds them (measured on scratch copies of the
  bench, not in it).
- Strips and fans with 64 four-primitive records an instance need as many
  reads as cycles, so their rate sits at the segment store's limit (3.998
  in the bench; about 3.93 with other traffic in a scratch measurement).
  Records streamed while earlier draws are walked give one record every two
  cycles (the interface specification, Latency and throughput).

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
count of passed and failed steps. It took 462 s on a clean clone of
`d288b0e` on this machine, beside a sign-off run.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (2,735 s at four jobs in `release_1_6`, 55 minutes in all) with the own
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
