# Kembs-CRS

Kembs-CRS is the cull-result replay sequencer of a desktop GPU's attribute
pass, one per graphics processing cluster. It queues the draws that the front
end sends, collects the survivor masks that the position prepass sends for
them in any order, retires the draws strictly in API order and sends each
surviving primitive to attribute fetch as three 32-bit index-buffer offsets
and a 16-bit instance ID, four primitives a cycle. It is one flat ASAP7 block
at 900 MHz with 20 SRAM macros behind memory-test collars, and full scan.

![routed layout](runs/release_1_3.png)

The picture is the routed layout of release 1.3 (cells drawn without their
wires): the macro rows along the north and south edges in facing pairs, the
logic in the middle band, the draw and prepass pins on the west edge and the
514 attribute-fetch pins on the east edge. The pink boxes mark the 41 groups
of spare cells.

**Status: release 1.3, signed off.** Release 1.3 is commit `9910ce6`.
One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit (run `release_1_3`) gave SIGNOFF PASS at the release level: 31
groups passed, three had nothing to judge, every recorded figure compared
equal (record 23 of 23), the 13 faults planted for the project's own
checks were all caught, the release-only one included, nothing was left
unrun, and all 13 own checks passed, with `signoff/pending` empty.
The figures below come from `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of `4c4b54d` (run `record_1_3`), which gave SIGNOFF PASS
(30 groups) with every own check passing (13 of 13). Both runs are
recorded in [runs/release_1_3.rst](runs/release_1_3.rst), and
[doc/signoff.rst](doc/signoff.rst) states what was run and what was not.
The commits after `9910ce6` add the release's records and documents, and
the patches of the next change in `eco/`, which make applies only to a copy
of the tree; nothing that the build or the sign-off of release 1.3 reads
changed. The repository keeps no tags.

**Release 1.3** adds 41 groups of spare cells (615 cells: scan flops,
two-input NAND and NOR, AOI and OAI cells, inverters, buffers and a tie cell
in each) to the layout of release 1.2, so that a later change of function
can be made in the metal layers alone. They stand on a grid derived from the
macro rows, denser over the control logic, so that every logic cell has a
group within 25 um in the control zone and 40 um elsewhere; the spare flops
are clocked from the register tree and stitched into the chains. The
memory-lead check now reads the leads at FF on the extraction as well, and
the four surviving mutants were run through the equivalence checker from
reset (none proved). Setup at sign-off is +53.4 ps and hold +9.3 ps
(`doc/design_review.rst`, DR-37 to DR-43; the plan's section Spare cells).
Release 1.2 is commit `eb49fb2` ([runs/release_1_2.rst](runs/release_1_2.rst)),
release 1.1 commit `34357a6` ([runs/release_1_1.rst](runs/release_1_1.rst)),
release 1.0 commit `82ef476` ([runs/release_1_0.rst](runs/release_1_0.rst)).

**RTL freeze.** The RTL was frozen at commit `de5d9ef`, and the core was
then sized for 56% utilization and fixed at 288.36 x 144.18 um (die
290.52 x 146.34 um, 42,515 um2), commit `c63abe8`; the derivation is in
`doc/plan.rst`, section Outline at RTL freeze, and the die area is a goal of
the specification's locked limits. Two RTL changes came after the freeze,
each for a finding of the review of the first full pass
(`doc/design_review.rst`, DR-19 and DR-20): the test-mode bypass as its own
wrapper, and the credit of every dropped segment record. The RTL as signed
off is that of commit `95713aa`; the commits after it up to release 1.2
change the synthesis and layout flow, the constraints, the views, the
checks, the reference model and the documents. From release 1.3 the RTL is
locked and must equal its locked copy.

## Targets and results

The table gives release 1.3. Each figure names its run. `record_1_3` is one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`4c4b54d` (layout, views, the whole sign-off and the own checks), and
`release_1_3` the same at the release bars on `9910ce6`; both are recorded
in [runs/release_1_3.rst](runs/release_1_3.rst). "own" marks the project's
own checks of that run.

| target | specification | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 0.63 V, 100 C | sign-off setup slack +53.4 ps (draw intake adder), hold +9.3 ps (mask bank 7 write data at FF), worst over modes and corners, extracted, 5% derates | `record_1_3` |
| setup and hold in every mode, slow and fast corners | no negative slack | slack 96 of 96 items: func, bist, shift and capture at SS, TT and FF | `record_1_3` |
| port budgets, clocks and constraints | budgets from the mean clock arrival; skew at port registers within 5% or 30 ps | clocks 32 of 32 (port register skew 14.7 ps, clock slew 42.5 ps), constrained 33 of 33, exceptions 3 of 3, sdc 39 of 39 | `record_1_3` |
| scan shift and capture period | 100 MHz | clk and apb_pclk at 10 ns in shift and capture (sdc 39 of 39) | `record_1_3` |
| scan enable | a buffer tree | timed in capture at 10 ns with 40% of the period as budget: 15,452 pins (13,708 flops, 1,744 clock gates), tree 126.5 to 351.4 ps and slew 170.6 ps at SS, setup +5,488.4 ps, hold +29.4 ps at FF | `record_1_3`, own |
| macro clock lead | 60 to 80 ps before the collar registers | 64.6 to 77.5 ps at SS, extracted; 31.8 to 38.9 ps at FF, where hold at the macro inputs reads +11.2 ps with 182 hold buffers on 92 of the 1,414 pins | `record_1_3`, own |
| surviving primitives a cycle | at least 3.9 | 3.979 | `record_1_3`, bench |
| culled primitives a cycle | at least 127 | 128.0 | `record_1_3`, bench |
| retire head to first primitive | at most 9 cycles | 9 edges from the issue register (unit chain bench); 13 edges from the ports, bench bound 13 | `record_1_3` bench, `tests/unit` |
| small draws | 2 cycles a draw (queue port) | 1.97 | `record_1_3`, bench |
| placed cells | about 51,000 | 56,324 logic cells and 615 spare cells (taps and fill aside), 10.4% over without the spares; 46,862 at synthesis (open, see below) | `record_1_3` |
| spare cells | about 1% of the placed cells, on a grid denser over the control logic, flops in the chains | 615 (1.09%) in 41 groups; every logic cell within 23.7 um of a group in the control zone and 37.0 um elsewhere (limits 25 and 40); 82 of 82 spare flops clocked from `clk` and on the chains | `record_1_3`, own floorplan check |
| in-flight window | planned 48, accepted 32 to 64 | 32 | first synthesis |
| outline | 2:1, 56% utilization at RTL freeze | core 288.36 x 144.18 um, die 42,515 um2 (goal met); 56.29% routed at freeze, 56.37% now with the spares, in the frozen core (at most 56.5%) | `record_1_3`, own utilization check |
| SLVT share | at most 35% | 19.1% | `record_1_3`, own Vt check |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.88%, VSS 2.72% (estimate: the macros' power is the specification's 3 mW) | `record_1_3` |
| power | none given | 133.6 mW at TT in the workload run, 111.0 of it in the macros; standard cells: clock 14.9, sequential 6.6, combinational 1.1 mW; the spares' clock pins about 17 uW (estimate: macro power as above) | `record_1_3` |
| memory test | 20 macros within 20,000 cycles; one stuck bit flags exactly its macro | 21 of 21 cases on the routed netlist through the APB port (2,657 cycles from the start write) and on the RTL (2,572) | `record_1_3`, own |
| scan | 16 chains within 10%; macro ports controllable and observable | 16 chains of 856 and 857 flops (82 spare flops among them); shift and 256 captures pass through every chain on the routed netlist; every macro output bit drives only its bypass | `record_1_3`, own |
| function on netlists | bench passes on the synthesized and routed netlists | gatesim 24 of 24 | `record_1_3` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20; the four survivors not proved (DR-38 to DR-41) | `record_1_3`, `tests/mutants` |
| coverage | 90% of lines and branches | 98.6% lines, 97.0% branches | `record_1_3` |
| equivalence | netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 (33 of 42,964 points by 64 random runs of 20,000 cycles); CI proves the repaired netlist | `record_1_3`, CI |
| clock crossings | each listed with its scheme | 13 of 13 | `record_1_3` |
| routing, DRC, LVS | no violation | router 0 violations; routing 6 of 6; drc 3 of 3 (57,734 markers in 15 rules that stock blocks break too, not judged; 90 of 450 windows); lvs 7 of 7 (metal traced to cell pins, no device extraction in the kit) | `record_1_3` |
| four-state reset | no control output unknown after reset | 8 control outputs known | `record_1_3`, own |
| reference model | agrees with the bench's mirror | 66 draws: primitives, credits and `ERROR` bits agree (24 draws raise `ERROR`) | `record_1_3`, own |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built and checked (`make views`): LEF, SDC of each mode, and port timing models of func, shift and capture at SS, TT and FF, resets as recovery and removal; LEF and Liberty in `views/` equal the rebuilt ones (rebuilt 10 of 10) | `record_1_3` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/units.rst`, `doc/integration.rst`), the review tables with each
finding's run and outcome (DR-01 to DR-43), the two Murphi models, the
Python reference model and its comparison with the bench's mirror, the full
RTL, the self-checking testbench (12 runs), the constraints for func, bist,
shift and capture, the flow from synthesis with clock gating through the
memory lead ECO and its hold repair to GDS and the hand-off views (LEF and
the timing models of func, shift and capture committed in `views/`), the
spare cells and their checks, `make signoff` end to end from a clean
checkout with SIGNOFF PASS, and releases 1.0, 1.1, 1.2 and 1.3.

Open: nothing in `signoff/pending`. The placed cell count, 56,324 logic
cells and 615 spares against about 51,000, stays open with its best figure
(below); the four surviving mutants stay unproved; the other weaknesses
below are known and listed, not waived.

Release 1.4, recorded but not yet released: release 1.3's base layers
with one metal-only change, a `CONTROL` register at 0x018 whose bit
`FULL_REPLAY` makes every draw replay in full. Its RTL, model, bench and
document changes are patches in [eco/](eco/README.rst) that make applies
to a copy; the netlist change reconnects 16 spare cells and 4 old cells
(53 connections, 34 nets rerouted, no cell added, removed, moved or
resized). `signoff/kembs_crs.toml` signs off release 1.3's base layout and
`signoff/kembs_crs_eco.toml` the ECO layout of release 1.4; `make signoff`
runs both. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
`d51193b` (run `record_1_4`) gave SIGNOFF PASS for both (30 and 31
groups), 26 of 26 own checks, and ECO setup +53.3 ps and hold +9.27 ps;
its figures are recorded in `runs/signoff.csv` by `b64c461`. The release
run on that commit has not been run (about four hours on this host), so
release 1.4 is not yet signed off at the release bars. The record is
[runs/release_1_4.rst](runs/release_1_4.rst). The tools that run each
step are listed in [tools/README.rst](tools/README.rst).

## Known weaknesses

- Placed logic cells: 56,324 without the 615 spare cells, against about
  51,000 (10.4% over; release 1.2 had 56,360 and no spares), at the
  smallest accepted window (32). Attempts: clock gates from synthesis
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
- Four mutants survive the bench (26 of 30 and 20 of 20, at the bars): a
  reserved-topology draw queued as a fan, a replay in-flight counter bit,
  the side-table full threshold and a segment-store chip enable stuck on.
  Equivalence checks from reset of the whole block end with no answer after
  about 900 s for each of them, and so does the check of the unmutated RTL
  against its own netlist, so none is proved (DR-38 to DR-41,
  `tests/mutants`). For the queued topology and the chip enable the checker
  finds a difference at the memory macro pins, which no port shows. Bench
  checks on those pins killed both, but they reach inside the design, which
  the sign-off refuses, so they were not kept. 26 of 30 sits just above the
  bar of 85%, so another draw could fail.
- Hold margin: +9.3 ps at sign-off, at a macro input (mask bank 7 write
  data) at FF. The branches behind the clock gates arrive at other times
  than their neighbours, and the memory leads are about 3 ps shorter at FF
  than in release 1.2, which the hold repair covers with 1,610 buffers, 182
  of them on 92 macro input pins (DR-43). Flat timing at the top may read
  hold inside the block a few ps lower.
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
- The memory clock lead, 64.6 to 77.5 ps at SS, is 31.8 to 38.9 ps at FF
  on the extraction, so it does not hold every macro input alone, as the
  architecture expects; 182 hold buffers cover 92 of the 1,414 pins. The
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
count of passed and failed steps. It took 447 s on a clean clone of
`4c4b54d` on this machine (synthesis at its highest effort takes about 100
s of it).

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off (2,407 s at four jobs in `record_1_3`, 49 minutes in all) with the own checks on the
routed layout beside it, and fails if any of them fails; a failing own check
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
| `make eco-source`, `make eco-bench`, `make eco-model` | the `FULL_REPLAY` patches of `eco/` applied to a copy of the tree in `build/eco/`, and its bench and model tests |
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
