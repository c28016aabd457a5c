Kembs-CRS design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults they could show, each with its failing case. DR-01 to
DR-14 are their findings. DR-15 to DR-18 come from a second reading of the
revised plan under the same rules. Every finding held, and the plan now
carries each fix. DR-44 to DR-49 were found while the FULL_REPLAY change was
made as a metal ECO on release 1.3, by trial runs and by reading the routed
netlist; the bit is now in the RTL, and the ECO's own rows (DR-46 to DR-48)
ran at commit ``b64c461``. DR-50 to DR-53 were found after release 1.3, and
DR-54 to DR-56 after release 1.6 and DR-57 and DR-58 after release 1.7, by
simulation at the ports and by reading the RTL. No reviewer outside that
work read DR-44 to DR-58. The last column
gives the run that covers each and its outcome on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With the ring full, draw A (words 0 to 2,047, half surviving) is
       still being read when draw B (words 2,048 to 4,095, fully culled)
       retires and returns its 2,048 words at once. The prepass places draw
       C on words 0 to 2,049 and overwrites words of A before A reads them.
       Draws that replay in full had no return point at all.
     - high
     - Word credits go back strictly in ring order, behind a release pointer
       that passes only words whose read data has landed. Skipped and
       replayed draws are released when the pointer reaches them.
     - Pipeline model, no word overwritten before its read: passes.
       Bench run ``ring`` (dense draw held, culled and replayed draws
       behind it, prepass reusing credits at once): passes.
   * - DR-02
     - A zero pair passes in one cycle, so pair n+1 is requested before the
       compress has seen pair n. A pair of 128 survivors stays 32 cycles,
       and the pairs read ahead either stall the reads (culled skipping falls
       to 32 to 43 a cycle) or are lost after their credits went back.
     - high
     - A pair buffer between the crossbar and the compress, with reads
       issued only into free entries (six entries since DR-18).
     - Bench run ``pairs`` (dense pairs, then 400 culled words):
       passes. Workload culled figure 128.0 a cycle.
   * - DR-03
     - ``draw_ready`` is still high from the cycle before the memory test
       start is seen. A descriptor taken then reaches the queue through a
       collar already in BIST and is overwritten by the march.
     - high
     - Drop every ready first, test for idle, and only then switch the
       collar select, or refuse (start sequence refined by DR-15).
     - Bench run ``memtest``: a start with traffic arriving is either
       refused with nothing lost or runs on an idle block; passes.
   * - DR-04
     - The queue macros are exactly 128 bits wide, so the epoch stamp has no
       room. Intake write, window fill read and expansion read on one port
       allow one draw every three cycles, 2.7 primitives a cycle for draws
       of eight survivors.
     - high
     - A side table in flops, written at intake, holds epoch, expected words
       and topology. Window fill never reads the macros, which leaves two
       accesses per draw. The small-draw limit is stated.
     - Bench run ``small``: stamps checked, 1.97 cycles a draw.
   * - DR-05
     - A 12-primitive draw of 300 instances used 300 words for 3,600
       verdicts, and a culled stretch of it skipped 24 primitives a cycle.
     - medium
     - Each instance takes a power-of-two stride up to 64 and a multiple of
       64 above. At least half of every stride is used, so culled skipping
       is at least 64 a cycle.
     - Bench run ``strides`` (1, 12, 33, 64 and 200 primitives, many
       instances) against the reference rules: passes.
   * - DR-06
     - A compress working on one pair at a time takes max(1, ceil(n / 4))
       cycles for a pair of n survivors. With random survivors that gives
       3.91 a cycle at 50 percent, 3.82 at 25 and 3.58 at 10.
     - medium
     - The compress fills each group from the current pair and the first
       three pairs of the pair buffer, which holds no zero pair (DR-58), and
       fills groups across pair and instance boundaries within a draw.
     - Workload run: 3.979 primitives a cycle over a sustained phase
       at 10, 25 and 50% survivors.
   * - DR-07
     - A strip of two-triangle segments needs two records per four
       primitives and runs at two a cycle. A strip whose first survivor lies
       in segment 20 reaches the output near cycle 25.
     - medium
     - ``crs_seg_walk`` fetches records from the moment a strip or fan
       completes into an eight-record buffer. Both the rate limit and the
       latency condition are specified.
     - Bench run ``segments`` (1-, 2- and 16-primitive segments):
       passes, latency 13 edges from the ports against a bound of 13.
       Unit chain bench: nine edges from the issue register.
   * - DR-08
     - A core reset of 12 ns. An APB write raised at 2 ns is carried out at
       17 ns, after the core leaves reset, and then answered with
       ``apb_pslverr`` at 20 ns. A reset pulse shorter than an APB clock
       could be missed.
     - medium
     - The core reset enters the APB domain through a synchronizer that
       asserts asynchronously, and after its reset the core acts on a
       request only once it has seen the APB side's view of the reset come
       and go and the request low (DR-54).
     - Bench run ``resets`` (each reset alone in mid-traffic, a write
       during the core reset, an access in the first cycle after
       each): passes.
   * - DR-09
     - Func and bist both held the collar select by case analysis, so its
       fan-out to 1,400 collar multiplexers across the die was timed only at
       10 ns in shift.
     - medium
     - Bist leaves the select free, so the switch is timed at 900 MHz.
     - Whole sign-off on the routed layout of the frozen outline (run
       ``freeze_route``): setup and hold in bist pass at SS, TT and FF,
       as in func, shift and capture (slack, 96 of 96 items).
   * - DR-10
     - The BIST comparator tapped ``rd_out`` ahead of the bypass
       multiplexer, so in scan capture it saw an unknown macro output.
     - medium
     - The comparator sits after the bypass.
     - Scan capture simulation on the routed netlist, 256 captures with
       every macro output unknown: no unknown is captured. Structural
       check (``make comparator-reach``): each of the 20 fail flops
       depends on scan flops and inputs only, and no macro output
       reaches a flop in capture. Both pass, and both fail on a netlist
       with one bypass gate broken. Synthesis and repair put about 20 gates of the
       descriptor collars' comparator ahead of the bypass, where test
       mode cuts them off, so their faults cannot be seen in scan.
   * - DR-11
     - The macros carry their supplies as M4 stripes inside their outlines,
       and the straps ran only over the logic and channels, leaving all 20
       macros unpowered.
     - medium
     - M5 straps cross every macro, join its M4 stripes and are stacked up
       to the M8 and M9 mesh.
     - Supply check after the power grid stage: passes in CI. Sign-off
       grid passes (7 of 7, run ``freeze_route``). Static IR failed
       there at 3.77% on VDD with M7 and M8 straps every 21.6 um, and
       passes at 1.88% (VDD) and 1.86% (VSS) with them every 10.8 um.
   * - DR-12
     - The scan connection from an ``apb_pclk`` flop through the lockup
       latch to a ``clk`` flop was timed in func and bist across
       asynchronous clocks, and failed.
     - low
     - The lockup path is bounded like the other crossings (one core
       period, hold cut), with its reason beside it.
     - Early check in CI, and the whole sign-off on the routed layout
       (run ``freeze_route``): exceptions (3 of 3) and constrained (33
       of 33) pass in func, bist, shift and capture, and setup and hold
       pass in each. The fix changed: a full false path removes the
       crossing bound that the sign-off requires, so the lockup path
       keeps the one-period crossing bound instead.
   * - DR-13
     - Markers take no queue entry, so 256 markers between a draw's culling
       and its stamp make the 8-bit epochs equal and skip a needed replay.
     - low
     - The intake holds back a marker that would put the epoch 255 ahead of
       the oldest unretired draw.
     - Message model property: passes. Bench run ``epochs`` (300
       markers behind an outstanding draw, stale draw replays):
       passes.
   * - DR-14
     - Hold at the macro inputs is positive only through the collar flop's
       clock-to-output, and clock derates take 6 to 10 ps of it.
     - low
     - The macro clock is 60 to 80 ps ahead of the collars, set at clock
       tree synthesis, and the margin is read at the fast corner.
     - Routed layouts: the register trees' depth moved by about 30 ps
       between placements, so a branch delay and a second trim on the
       global routes now set the leads (runs ``freeze_route`` and
       ``final_route``), which end at 62.9 to 74.5 ps at SS, extracted.
       Hold at FF is met in every mode by sign-off slack.
   * - DR-15
     - A memory test start during traffic hangs the block with every ready
       low. A marker is held back until draw A completes, while A's last
       survivor word is blocked by the dropped ``pp_surv_ready``. Or the
       queue is full and one more draw waits in the port register. Either
       way the port register never empties.
     - high
     - After dropping the readies, wait four cycles, then test for idle,
       counting an occupied port register or write buffer as busy, and
       refuse if the block is not idle.
     - Bench run ``memtest``: starts with a held marker and with a
       full queue are refused, with no hang; passes.
   * - DR-16
     - Twenty zero-instance draws retire while the prepass stalls and return
       tag credits that the prepass has not taken yet. Its tag counter wraps
       or saturates.
     - high
     - Every draw takes at least one mask word, and an empty draw sends one
       zero word. Completion then proves that the prepass started the draw.
       Empty draws never replay.
     - Bench run ``empty`` (empty draws while the prepass stalls):
       passes. Message model: passes.
   * - DR-17
     - Scan capture was timed in no mode. The memory bypass paths into
       capture flops, and the path from the APB request flop into the core
       synchronizer with a late clock tree, were left unchecked.
     - medium
     - A capture mode (``test_mode`` 1, ``test_scan_en`` 0, 10 ns clocks)
       timed for setup and hold. The scan description states that each
       capture pulses one clock domain.
     - Capture mode constrained and timed at every stage. Sign-off
       holds its clock to the functional period, because the locked
       limits give clk 10 ns only for shift: listed as pending.
   * - DR-18
     - Four pair buffer entries cannot cover the read latency at full rate.
       Alternating pairs of 2 and 6 survivors give 3.2 primitives a cycle,
       and a registered crossbar would cut culled skipping to 102 a cycle.
     - medium
     - Six entries.
     - Bench run ``pairs`` with the 2-and-6 pattern: 3.966 a cycle.
       Workload culled figure 128.0.

Review of the first full pass
-----------------------------

The first whole sign-off on a routed layout (run ``final_route``) was read
again for weaknesses that the reports and the project's own notes showed.
Each finding below has its failing case, its fix and the run that covers
it. Run ``closure`` is the whole sign-off of ``make signoff`` from a clean
checkout, recorded in ``runs/closure``. DR-28 comes from reading that run's
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - The logic at every macro port must be controllable and observable in
       scan. In the routed netlist of ``final_route``, 28 read-data bits of
       the two descriptor-queue collars fed 18 comparator gates ahead of the
       test-mode bypass. Test mode cuts those gates off, so scan could not
       see their faults, although the comparator check passed.
     - medium
     - The bypass is a wrapper of its own, ``crs_test_bypass``, with the
       same function. Synthesis keeps the 20 instances and the macro read
       nets, and the floorplan marks the read nets and their readers as
       kept, so no repair or routing step moves logic ahead of them. The
       comparator check now fails when any reader of a macro output bit is
       not a bypass cell.
     - ``make comparator-reach``: 28 of 1,216 bits fail on the
       ``final_route`` netlist. In ``closure``: 0 bits, each of the
       1,216 drives only its bypass cell. Sign-off fault
       ``macro_read_to_fail_flop``.
   * - DR-20
     - A segment record for a list or empty draw, or past a draw's last
       record, was dropped. It returned its credit when it came before the
       draw's descriptor and never when it came after, so each such record
       cost the prepass one of its 256 segment credits for good.
     - medium
     - Every record accepted at the port returns exactly one credit, in the
       beat that returns its draw's tag credit, whether it was stored or
       dropped and whichever came first (interface specification,
       Credits). Each scoreboard entry counts its dropped records beside
       the stored ones; only stored records take a ring slot. The reference
       model does the same.
     - Bench run ``errors`` (records before and after the descriptors of
       list, empty and reserved draws; on the old RTL it fails with "draw 6
       returned 0 segment credits with its tag, expected 1"), two reference
       model tests, the model comparison. In ``closure``: bench 16 of 16, gatesim 24 of 24.
   * - DR-21
     - Six mutants survived the bench, at exactly the bar of 26 of 30:
       a reserved-topology draw queued as a fan, a replay in-flight counter
       bit, the side-table full threshold, a segment-store chip enable
       stuck on, the draw intake's idle flag and one entry's epoch flag.
     - low
     - The ``epochs`` run gives the held draw tag 1 and a stale word after
       its descriptor, and the ``memtest`` run reads ``STATUS`` while a
       descriptor streams in among markers; they catch the epoch flag and
       the idle flag. The other four change no output that we could find:
       a reserved draw never has segments, so its queued topology is never
       used; at most 9 draws are in flight, so the in-flight counter's bit
       3 never matters while a window entry is held; the side table (98
       entries) was seen to hold at most 97, short of both the real full
       threshold (98) and the mutated one (114); the segment walk
       uses read data only two cycles after its own read, and every record
       is written before it is read. This is reasoning, not a proof, so they
       stay listed.
     - Sign-off mutants in ``closure``: 26 of 30 and 20 of 20. Survivors
       4, 6, 17 and 26 are the four above.
   * - DR-22
     - The Python reference model and the bench's SystemVerilog mirror of it
       had never been compared on the same vectors, so a shared mistake or a
       drift between them went unseen.
     - medium
     - ``tests/cases/cases.txt`` (66 draws, 7,419 primitives, written by
       ``tests/cases/make_cases.py``): lists, strips, fans, replays, every
       stride class, empty and reserved draws and surplus records. ``make
       model-compare`` runs both on it and fails on any difference; CI runs
       it. Its first run found seven credit differences, which came from
       the generator sending surplus records after their draw had
       completed.
     - ``make model-compare``: equal; a planted strip-winding change gives
       551 differences (sign-off fault ``strip_winding``). In ``closure``: 66 draws, 7,419 primitives and their credits agree.
   * - DR-23
     - ``rtl/crs_lockup.sv`` was instantiated nowhere: the stitching script
       made its own lockup latch.
     - low
     - The file is gone. The plan states that the stitch places the latch
       (``scan_lockup``, ``DLLx1_ASAP7_75t_R`` on ``apb_pclk``), because it
       lies only on the scan path.
     - Sign-off structure check (the listed latch), scan shift through
       chain 0. In ``closure``: structure 7 of 7, 16 chains of 851 and 852 flops.
   * - DR-24
     - The routed trim of the memory clock leads aimed at 78 ps because the
       extraction had read 2 to 16 ps under the global-route estimate. On
       the first layout of the changed RTL the extracted leads of mask banks
       0 and 1 came out at 59.4 and 59.9 ps, below the plan's 60.
     - medium
     - A layout stage after detailed routing extracts the wires, reads all
       20 leads and mends any outside 62 to 78 ps by resizing its pin buffer
       or hanging a new buffer at the pin, with a metal ECO and a new
       extraction, for at most three rounds. ``make memory-leads`` reads
       the leads again with the open timer and fails outside 60 to 80 ps.
     - That layout: all 20 at 64.8 to 72.9 ps after two ECO rounds. In
       ``closure`` banks 10 and 11 came out of detailed routing at 81.4 and
       82.5 ps; one ECO round gave 62.9 to 76.0 ps, and ``make
       memory-leads`` read 62.3 to 75.7 ps. Sign-off fault ``memory_lead_bypassed`` (release).
   * - DR-25
     - ``constraints/views.sdc`` rewrote ``ports.sdc`` with a string map and
       ``eval``, so a change to ``ports.sdc`` could silently drop out of the
       timing models.
     - low
     - ``ports.sdc`` puts the driving cell on ``$driven_inputs``, which
       each mode's SDC sets; the views set it to the inputs without the
       clocks and source the file plainly.
     - ``write_sdc`` of the flow, func, bist, shift and capture constraints
       unchanged on the ``final_route`` layout; ``make views`` and
       ``check_views`` in ``closure`` (sign-off rebuilt 4 of 4).
   * - DR-26
     - The memory-test simulation ran on the RTL only, while the job is done
       when sign-off passes together with the memory-test and scan shift
       simulations.
     - medium
     - ``make memory-test-netlist`` runs the clean march and one stuck cell
       in each of the 20 macros on the routed netlist, through the APB port
       of the whole block, 21 cases three at a time; ``make signoff`` runs
       it.
     - In ``closure``: 21 of 21 on the routed netlist, 2,657 cycles from
       the start write, readies low for 2,570. Sign-off fault ``collar_fail_flop_tied``.
   * - DR-27
     - The project's own checks had each been seen to fail once by hand,
       but the sign-off never planted a defect for them.
     - low
     - Nine ``[[fault]]`` entries, one for each own check that ``make
       signoff`` runs, each planting one real defect (a damaged netlist or
       DEF, or a patch) and naming the message that the check must print.
       The memory-lead fault runs only at a release.
     - In ``closure`` 6 of 8 ran: the comparator fault's build no longer
       matched the kept bypass cells and was replaced, and the utilization
       fault cannot act while the utilization check fails on the clean
       layout (pending). The faults group rerun on that layout: 7 of 8, the
       eighth open.
   * - DR-28
     - The routed layout of ``closure`` filled 56.72% of the core, over the
       own check's 56% within 0.5 points, with 2,676 hold buffers. 1,685 of
       them sat on the macro input paths, at ends that met the repair
       margin before they were added. The plan's hold budget counted the SS
       memory clock lead at FF, where it is 24 to 36 ps.
     - medium
     - Hold repair after the clock tree and on the global routes stops at
       its margin instead of padding ends that meet it. The lead ECO stage
       repairs hold on the extracted routes after a trim and routes the new
       buffers by the same metal ECO. The margin on the routes is 8 ps. The
       plan's budget now counts the FF lead.
     - Trial ``trial_hold_to_margin_b`` (``runs/hold_to_margin``): 750 hold
       buffers, 56.30%, sign-off slack +32.4 ps setup and +5.5 ps hold.
       With a route margin of 11 ps: 56.34%, +7.6 ps hold (not taken into
       release 1.0; taken after it, and run ``closure_3``, a whole
       sign-off from a clean checkout, gave SIGNOFF PASS with +7.6 ps hold
       and +32.8 ps setup). The utilization fault ``inverters_upsized`` fails the
       check at 57.03% on layout B.

Review of release 1.0 for integration
-------------------------------------

Release 1.0 was read again as a chip integrator reads a hand-off: what the
top can budget and time from the views, and what the project's own checks
rest on. Each finding below has its failing case, its fix and the run that
covers it. Run ``record_1_1`` is ``make signoff SIGNOFF_FLAGS=--record`` and
run ``release_1_1`` is ``make signoff SIGNOFF_FLAGS=--release``, each from a
clean checkout, recorded in ``runs/release_1_1.rst``. None of these changes
the RTL, the floorplan or the layout: the layout of ``record_1_1`` equals
that of ``closure_3``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-29
     - ``test_scan_en`` was held by case analysis in every sign-off mode (0
       in func, bist and capture, 1 in shift), so neither its buffer tree
       to the 13,626 scan flops nor its switch between shift and capture
       was timed at the test clocks, and a top had nothing to budget it
       against.
     - medium
     - Capture mode leaves scan enable free. It is timed against the 10 ns
       clocks with the test ports' budget (40% of the period on ``clk``),
       and the flow's own constraints already leave it free at 900 MHz.
       ``make scan-enable`` reads the tree on the routed netlist at SS and
       FF and fails on an untimed enable pin, negative setup or hold slack,
       or a slew over the kit's 320 ps.
     - Sign-off slack in capture at SS, TT and FF in ``record_1_1`` and
       ``release_1_1``. ``make scan-enable`` on that layout: every one of
       the 13,626 enable pins timed (hold on the 57 ``apb_pclk`` flops is
       cut by the crossing exceptions), setup +5,464.6 ps, hold +62.6 ps at
       SS and +37.4 ps at FF, tree delay 118.7 to 350.9 ps at SS, slew
       225.1 ps at SS and 117.4 ps at FF. Sign-off fault
       ``scan_enable_held`` puts the case analysis back and is caught.
   * - DR-30
     - The timing models covered functional mode only. ``test_scan_en``
       and ``test_scan_in[0]`` had no arcs, and no model gave the scan
       ports against the clocks that shift them at 100 MHz.
     - medium
     - ``make views`` also writes models of scan shift and scan capture at
       SS, TT and FF, each in a session of its own from constraints with no
       driving cell on the clocks. The views check holds all nine models to
       each mode's timed and held ports and to the clock that each port's
       arcs name, and clock-to-output must fall from SS to FF in each mode.
       ``doc/integration.rst`` says which model serves which mode.
     - The new views check on the release 1.0 set: FAIL, 20 problems (six
       missing models, two missing mode constraints, and the reset types
       below). On the new set: PASS, 17 views, 9 models in 3 modes. Sign-off
       rebuilt group in ``record_1_1`` and ``release_1_1``.
   * - DR-31
     - The models wrote the release of ``rst_n`` and ``apb_presetn`` as
       ``setup_rising`` and ``hold_rising``, and the integration notes asked
       the top to read them as recovery and removal.
     - low
     - ``scripts/release_arcs.py``, a step of ``make views``, rewrites the
       timing type of those two pins' arcs as ``recovery_rising`` and
       ``removal_rising`` as soon as each model is written, and leaves every
       figure as it is. The views check fails on a reset pin with a setup
       or hold type.
     - The views check on the release 1.0 models: four FAIL lines a model.
       OpenSTA reads all nine rewritten models and reports the ``rst_n``
       and ``apb_presetn`` checks as recovery and removal. ``make views``
       in ``record_1_1`` and ``release_1_1``.
   * - DR-32
     - The reference model left ``ERROR`` bit 1 clear for a segment record
       that came ahead of a list or empty draw's descriptor, and stored and
       walked a record that came after its draw's last, where the interface
       specification and the RTL drop it and set bit 1. The model
       comparison did not compare ``ERROR`` at all.
     - low
     - The model sets bit 1 in both cases, and the dropped record's credit
       goes back with its draw. The comparison vectors hold eight records
       after a draw's last, and ``make model-compare`` compares the
       ``ERROR`` bits of each draw with those that the bench's mirror
       derives from its counts of dropped records and its topology.
     - Four new model tests, each failing on the old model. ``make
       model-compare``: 66 draws, their primitives, credits and ``ERROR``
       bits agree (24 draws raise ``ERROR``); the old model gives 102
       differences. The RTL's ``ERROR`` register is checked by the bench's
       ``errors`` run, not by this comparison.
   * - DR-33
     - The sign-off fault ``macro_read_to_fail_flop`` tied the fail flop to
       the synthesized net ``_074900_``, whose name moves with every
       synthesis, so the next change to synthesis would have turned the
       fault into a crash.
     - low
     - The fault ties the fail flop of bank 0 to the collar's macro read
       net ``macro_rdata[63]``, an RTL name that synthesis keeps because
       the test-mode bypass wrapper is kept (DR-19).
     - ``make comparator-reach`` on the damaged netlist: FAIL with
       ``rd_out[63] reaches`` the fail flop. Faults group in
       ``record_1_1`` and ``release_1_1``.

Review of release 1.1 for area and power
----------------------------------------

Release 1.1 was read again for what its cells and power are spent on, by a
cell account of its routed layout (``make cell-account``,
``runs/cell_account``). Each finding below changed the flow or a check;
none changes the RTL, the floorplan, the pins or the macro places. Run
``record_1_2`` is ``make signoff SIGNOFF_FLAGS=--record`` and run
``release_1_2`` is ``make signoff SIGNOFF_FLAGS=--release``, each from a
clean checkout, recorded in ``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-34
     - The kit has no flop with a load enable, so every register that
       holds its value reads itself back through a select: in release 1.1
       9,790 of 13,633 registers did, with 9,790 selects (7,417 of them
       AO32) and 5,453 inverters that only fed them, and every one of
       those registers was clocked each cycle. The layout had 69,867
       logic cells against the estimate of about 51,000, and the standard
       cells took 23.4 mW at TT, 15.0 of it sequential.
     - medium
     - Synthesis turns each load enable that registers share into an
       ``ICGx1_ASAP7_75t_L`` clock gate ahead of them (1,744 gates). The
       scan swap step joins each gate's test enable to ``test_scan_en``,
       so the gated registers shift; the interface specification now says
       that ``test_scan_en``, not ``test_mode``, opens the gates. The scan
       enable check counts the gates' test enables among its pins.
     - ``runs/trial_clock_gating`` and ``runs/area_recovery``. In
       ``record_1_2``: scan shift and capture through the 16 chains (every
       gated flop among them), the scan enable check (15,370 pins timed,
       1,744 of them on gates, hold +41.0 ps at FF), memory test on the
       routed netlist, comparator reach, and the sign-off's equiv (6 of 6),
       rtl (7 of 7) and gatesim (24 of 24) groups pass; 56,360 cells,
       standard cells 22.4 mW (clock 14.8, sequential 6.5). CI's
       equivalence proof of the placed netlist: EQUIVALENT.
   * - DR-35
     - With the gates in, synthesis at its default effort gave 49,523
       cells and a routed layout of 57,954 with +10.1 ps of setup in the
       flow and 20.2% SLVT; the sign-off's worst setup end stayed the draw
       intake adder at +33.0 ps, 1 ps above the target.
     - low
     - Synthesis at its highest effort: 46,882 cells, the same netlist at
       any thread count.
     - ``runs/area_recovery``: routed 56,360 cells, 18.3% SLVT, sign-off
       slack group +45.8 ps setup and +9.5 ps hold, 22.4 mW in the
       standard cells. ``record_1_2`` gave the same figures on a clean
       checkout (the same final DEF).
   * - DR-36
     - The utilization check passed only within half a point of 56%, the
       figure of RTL freeze, so recovered area would have failed it while
       a core other than the frozen one passed if its fill was right.
     - low
     - The check judges that the rows span the frozen core (288.36 x
       144.18 um) and that utilization stays at or below 56.5%, and
       reports the figure. A new sign-off fault, ``core_rows_cut``,
       removes the top two rows; ``inverters_upsized`` now upsizes to
       ``INVx5``, since ``INVx3`` left the high-effort trial layout at
       56.42%.
     - ``core_rows_cut`` fails the check (``FAIL core 288.36 x 143.64
       um``) and ``inverters_upsized`` fails it at 56.87% on the
       highest-effort trial layout, each by hand; the faults group of
       ``record_1_2`` caught both (``FAIL core``, ``FAIL utilization``).
       The check passes the release layout at 56.21%. On the layout of
       ``record_1_6`` (55.34%), ``INVx5`` left the fault at 56.07%, under
       the bar, so it now upsizes to ``INVx11`` (57.16%, ``FAIL
       utilization``, by hand on that DEF).

Review of release 1.2 for metal-only changes
--------------------------------------------

Release 1.2 was read again as the base of later changes that must keep its
base layers, and for the four mutants and the memory leads that it left
unproved or unread. Each finding below changed the flow, a check or the
bench; none changes the RTL, which is now locked. Run ``record_1_3`` is
``make signoff SIGNOFF_FLAGS=--record`` and run ``release_1_3`` is ``make
signoff SIGNOFF_FLAGS=--release``, each from a clean checkout, recorded in
``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-37
     - Release 1.2 has no spare cells. A fix of one control term, such as a
       new register bit that steers the replay decision, needs at least a
       flop, a gate and an inverter, and so new cells, new base layers and
       a new mask set.
     - medium
     - 41 groups of 15 spare cells (two scan flops, NAND2 and NOR2 twice,
       AOI and OAI 21 and 22, two inverters, two buffers and a tie cell)
       stand on a grid derived from the macro rows, denser over the control
       logic, and are fixed before placement (plan, Spare cells). The flops
       are clocked from the register tree and stitched into the chains; the
       gates and ties are dont_touch. Found while building it: a dont_touch
       flop is not clocked by the tree builder, so the spare flops stay
       free and the floorplan check holds them to master and place; a tie
       net named like its tie cell broke the simulator's reading of the
       netlist, so the net is ``spare_gNN_low``; and the sign-off's
       structure and equivalence checks find nothing in the spares, so the
       configuration gives them no entry (an ``[[allow]]`` entry for them
       fails as matching no finding) and says why in a comment.
     - The floorplan check (615 spares in 41 groups, 1.09% of the logic
       cells, reach 23.7 um in the control zone and 37.0 um elsewhere, 82
       of 82 spare flops on the chains and clocked from ``clk``); faults
       ``spare_group_removed`` and ``spare_flop_unchained``; scan shift
       through all 16 chains of 856 and 857 flops.
   * - DR-38
     - Sign-off mutant 4 (``crs_draw_intake.sv`` line 124): a draw of the
       reserved topology is written into the descriptor queue as a fan (2)
       instead of a list (0). The bench does not catch it (DR-21).
     - low
     - None. The replay reads a draw's topology only when the draw is
       segmented, and a reserved draw is never segmented, so no port
       changes. A bench check on the queue macro's write data killed the
       mutant, but the bench may not reach inside the design, so it was not
       kept. The mutant stays listed.
     - ``make mutant-proofs`` job ``intake_reserved_topology``, macros as
       boxes: a difference at bit 2 of the write data of the queue's low
       macro, 139 s. ``make mutant-proofs-open`` job
       ``intake_reserved_topology_memory``, queue as logic: no answer after
       901 s, not proved. Bench on the mutant: all 12 runs pass.
   * - DR-39
     - Sign-off mutant 6 (``crs_replay.sv`` line 430): bit 3 of the replay's
       count of draws in flight is held at 0, so the count wraps at 8 and
       reads idle with eight draws in flight.
     - low
     - None. The count reaches the ports only through the expansion's idle
       flag, which ``STATUS`` and the memory-test start see only together
       with the intake's idle. Every draw in flight holds its window entry
       until its credit walk, so the intake is not idle then. Not proved, so
       the mutant stays listed.
     - ``make mutant-proofs-open`` job ``replay_in_flight_bit3``: no answer
       after 892 s at the top. Job ``replay_in_flight_bit3_module``
       (``crs_replay`` alone): a difference at ``issue_ready`` in 17 s, from
       a finished draw with none in flight, which the top never gives.
       Bench on the mutant: all 12 runs pass.
   * - DR-40
     - Sign-off mutant 17 (``crs_desc_side.sv`` line 83): the side table
       reads as full at 114 entries instead of 98.
     - low
     - None. The tag credits hold the table to 97 entries, short of both
       thresholds (DR-21), so ``full`` stays low in both. Not proved, so the
       mutant stays listed.
     - ``make mutant-proofs-open`` job ``side_full_threshold``: no answer
       after 845 s at the top. Job ``side_full_threshold_module``
       (``crs_desc_side`` alone, window 32): a difference at ``full`` in
       19 s after 98 pushes, which the top never gives. Bench on the
       mutant: all 12 runs pass.
   * - DR-41
     - Sign-off mutant 26 (``crs_sram_256x32.sv`` line 11): the chip enable
       of the macro of ``seg_store.collar_prim`` is held high, so the macro
       reads in every cycle.
     - low
     - None in the RTL. The segment walk takes read data exactly two cycles
       after its own read, so no port changes, and the cost is the macro's
       read power in idle cycles. A bench check on the macros' chip enables
       while the block is quiet killed the mutant in all 12 runs, but was
       not kept, for the reason given in DR-38. The mutant stays listed.
     - ``make mutant-proofs`` job ``seg_store_chip_enable``, macros as
       boxes: a difference at the macro's chip enable, 144 s. ``make
       mutant-proofs-open`` job ``seg_store_chip_enable_memory``, segment
       store as logic: no answer after 900 s, not proved. Bench on the
       mutant: all 12 runs pass.
   * - DR-42
     - The memory clock leads at FF were only estimated in the layout
       stages (38 to 46 ps), where both corners share a timer session, and
       never read on the extraction. The plan's hold budget at the macro
       inputs rested on that estimate.
     - low
     - ``make memory-leads`` reads the leads at SS and at FF on the
       extraction, one corner a timer session, and hold at every macro
       input at FF in functional mode, and fails below +5 ps, because the
       constraints derate the macros' delays but not their hold check, so
       the timer takes the typical 50 ps where the plan counts 55. The plan
       gives the measured budget (Timing budgets, Macro inputs).
     - Run ``leads_ff_1_2`` on release 1.2: FF leads 33.9 to 43.0 ps,
       worst macro input +12.3 ps (+7.3 against 55 ps), 18 hold buffers on
       9 pins. The fault ``memory_lead_bypassed`` fails the check at both
       corners. Release 1.3: see DR-43.
   * - DR-43
     - With the spare cells in, the register tree came out about 14 ps
       faster, the memory pin buffers were trimmed larger to keep the SS
       leads in their window, and the FF leads came out about 3 ps lower
       (31.6 to 39.3 ps). The hold repair on the global routes ran before
       the leads were trimmed there, on leads of 67 to 72 ps at SS, and
       bought 382 hold buffers for 197 macro input pins (1,869 in all).
     - low
     - The global-route stage trims the leads ahead of its repair, so the
       hold repair sees them as trimmed. The FF leads themselves stay
       about 3 ps under release 1.2's, and the remaining buffers cover the
       pins that the 11 ps hold margin does not reach; they sit in the
       channels, which the plan sized for them (DR-14).
     - The same layout with the trim first: 182 hold buffers on 92 macro
       input pins, 1,610 in all; worst macro input hold +11.2 ps at FF
       (``make memory-leads``).
   * - DR-44
     - With the FULL_REPLAY term at the retire selection's ``select_replay``,
       a fully culled draw never replays, because its ``can_skip`` flag lets
       it retire without expansion, and a draw issued as a replay without
       its ``mismatch`` flag never returns its word credits, because the
       credit walk reads that flag later.
     - high
     - The bit joins the epoch compare at the window fill and sets the
       draw's ``mismatch`` flag, the one replay decision that retire
       selection, the issue register, ``REPLAYS`` and the credit walk all
       read. The retire selection path gains no gate.
     - Bench run ``errors`` with the term at ``select_replay``: fails on a
       culled draw that must replay (on the ECO's patched copy). With the
       term at the fill: the bench passes.
   * - DR-45
     - A ``CONTROL`` write that lands while draws are in the window has no
       stated reach: a draw already expanding could switch to a full replay
       halfway, or one that took the bit could stop replaying when it is
       cleared.
     - medium
     - The bit is read once per draw, as it enters the window. A write
       reaches exactly the draws that enter after the core register takes
       it, and every draw keeps its decision (Kembs-CRS interface, Full
       replay, and its rows in Requests that meet).
     - Bench run ``errors``: the bit is set while a long draw expands and
       later draws wait, and cleared while they still wait. The waiting
       draws replay and the draws after the clear are culled.
   * - DR-46
     - The spare gates are RVT cells of size 1. A ``NAND2x1`` of
       ``spare_g10`` in place of the SLVT inverter that drove the fill
       compare's tree took the fill path from +173.3 to +84.7 ps at SS.
     - low
     - The table uses the ``NAND2x1`` of ``spare_g11``, 7 um from the
       tree's first inverter, so that the stronger compare gate drives the
       longer wire.
     - ``make eco-slack``: fill path +111.3 ps at SS after the change; the
       retire selection path stays at +136.5 ps.
   * - DR-47
     - The router's functional ECO (update of a routed design to a new
       netlist) maps the change onto 17 new cells, removes 12 and takes the
       fill out, so the change would not be metal-only.
     - medium
     - The pins are reconnected from the gate table with the database's
       own commands, and only the 34 touched nets are routed again.
     - ``make eco-functional-trial`` (fails as described, tools/README.rst).
       The ECO configuration's ``frozen`` check: base layers, pins, pin
       order, outline, ports and clock tree unchanged, no cell added,
       removed, moved or resized.
   * - DR-48
     - The floorplan check holds every spare cell to its group's tie and an
       open output, so it fails on the ECO layout, whose used spares drive
       logic.
     - low
     - The check takes the ECO's gate table (``--eco``) and leaves the
       spares that the table names out of the tie and output rules; place,
       master, clock and chain rules still apply to them.
     - On the ECO layout: 49 failures without the table, passes with it,
       16 spares in use and 599 free.
   * - DR-49
     - The model comparison's vectors (tests/cases) hold only port
       transfers, so the comparison of the patched model with the bench's
       mirror would never reach ``FULL_REPLAY``.
     - low
     - The patched copy's vectors carry a ``control`` line, a write of
       ``CONTROL`` that reaches the draws whose descriptors follow it: the
       bit is set ahead of draw 30 and cleared ahead of draw 45. The model
       and the mirror both read it.
     - ``make model-compare``: 66 draws and 9,146 primitives agree (7,419
       with the bit at 0). With the mirror not taking the bit it failed
       with 2,142 differences from draw 30 (on the ECO's patched copy).
   * - DR-50
     - Traffic running on every port, ``rst_n`` falls between two ``clk``
       edges. At the first edge the three readies and ``af_valid`` are
       still high, because their flops reset only at that edge, so a
       descriptor, a word and a record are taken and a beat is sent while
       the core is in reset. A pulse of ``rst_n`` with no edge inside does
       the same at the next edge.
     - high
     - The five handshake outputs are gated by the second stage of the core
       reset synchronizer, which falls with ``rst_n``. The gate takes that
       stage and not the scan-bypassed reset, so ``test_mode`` has no path
       to the ports.
     - Bench run ``resets``: every edge of a long reset and the first edge
       after a pulse find the five outputs low (failed before the mend with
       all five high at edge 1).
   * - DR-51
     - A STATUS read waits in ``PENDING`` when ``rst_n`` falls 10 ps ahead
       of the ``apb_pclk`` edge that ends ``PENDING``. The APB side read its
       asynchronously asserting view of the core reset as data in 38 flops,
       so ``state`` can take the reset branch while ``req`` rises. ``req``
       then stays high in ``IDLE``, the core never acknowledges again and
       the APB bus hangs until ``apb_presetn``.
     - high
     - The view is registered once in ``apb_pclk``, and only that register
       feeds the state machine and the response. The crossing entry of the
       core reset names its two destination flops.
     - ``tests/unit/run_apb_reset.sh`` (in CI): two copies of ``crs_apb``,
       the reset 10 ps before and after the edge, must leave every register
       of the access equal; failed before the mend (``state``, ``req``,
       ``served``, ``apb_pready``, ``apb_pslverr`` in ``PENDING``;
       ``apb_pslverr``, ``apb_prdata`` in ``WAITING``), passes after. Bench
       run ``resets``: the outcome at each of seven edges and the accesses
       after the reset.
   * - DR-52
     - 32 list draws of four words, the first pair holding 2 survivors and
       the second 6, all queued before the output opens, take three beats
       each (2.667 a cycle), because the first beat of a draw sees only its
       first pair.
     - medium
     - The current half no longer starts a draw empty when a second pair is
       there. At the edge that ends a draw, and whenever a cycle uses the
       whole window, the pair behind the head goes whole into the current
       half (two pairs can leave the buffer in one cycle), and while the
       output is held a draw's first pair is loaded into an idle current
       half without emitting. A draw on an idle block still starts on its
       first pair alone, so its latency is unchanged.
     - Bench run ``pairs``: seven cases of sparse first pairs, each at 3.9 a
       cycle or more (2.667 to 3.879 before the mend).
   * - DR-53
     - Strips and fans of nine four-primitive records and 16 instances run
       at 2.590 a cycle, because the segment walk fetches from record 0
       again at every instance, and single-instance strips of 8 or 16
       eight-primitive records lose about 3.6 cycles at every draw boundary,
       because the next draw's fetch starts cold.
     - medium
     - The walk holds a draw of up to eight records whole. A longer draw
       keeps records 0 to 2 resident and cycles five slots over records 3
       and up, so every instance starts on resident records while the rest
       are read again, and slots that the last instance has passed take the
       next queued draw's first records. Each slot keeps its record's last
       primitive, so one beat can use the end of one instance and the start
       of the next. Nine records then take 6 reads an instance after the
       first, not 9, which leaves the single port room for the record
       writes.
     - Bench run ``segments``: four instance cases and two draw cases, each
       at 3.9 a cycle or more (2.589 to 3.720 before the mend).
   * - DR-54
     - A write of 1 to ``CONTROL`` waits in ``PENDING`` when a pulse of
       ``rst_n`` with no ``clk`` edge in it comes 0.36 ns after the
       ``apb_pclk`` edge that entered ``PENDING``. The APB side's register
       still holds the core running, so it raises ``req`` at the next edge,
       while the core has already left its reset and armed, since ``req``
       was low. The core serves the write, and the APB side, which has seen
       the reset by then, ends the access with ``apb_pslverr``. ``CONTROL``
       reads 1 afterwards. A start written to ``BIST`` does the same and
       starts the memory test.
     - high
     - The APB side passes its registered view of the core reset to the
       core through a ``crs_sync``. After a reset the core arms only once
       it has seen that view high and low again, and ``req`` low. The
       crossing list names the new synchronized register.
     - Bench run ``resets``: 180 writes of ``CONTROL`` and starts written
       to ``BIST``, met by a pulse with no ``clk`` edge or a reset of two
       or five ``clk`` cycles at 30 points over the two ``apb_pclk``
       cycles after the setup phase is taken. Each must end with
       ``apb_pslverr`` and zero data and leave ``CONTROL`` at 0 and the
       memory test idle. 60 took effect before the mend, none after.
   * - DR-55
     - Strips and fans of 32 two-primitive records, all stored before the
       output opens, run at 1.76 a cycle, and 16 instances of them at
       1.78. A draw of more than eight records keeps records 3 and up in
       five tail slots, and a slot went free only once lane 3 stood on its
       last primitive. A beat spans two or more short records, so the slot
       of a record that the beat passed stayed held and the next fetch
       waited.
     - medium
     - A tail slot goes free once its record is bounded and lane 3 of a full
       beat is at or past its last primitive, and the fetch may take that
       slot in the cycle it goes free, since its read lands two cycles
       later. The read of a draw's last record still waits a cycle, so that
       the fetch cannot wrap ahead of the last instance.
     - Bench run ``segments``: 32, 32 x 16 instances, 16 and 8
       two-primitive records, each at 1.95 a cycle or more (1.759, 1.777,
       1.816 and 2.040 before the mend; 2.056, 2.196, 2.048 and 2.065
       after).
   * - DR-56
     - 32 list draws of three word pairs holding 0, 3 and 9 survivors, all
       queued before the output opens, run at 3.0 a cycle (beats of 3, 4, 4
       and 1), and so do pairs of 1, 2, 9 and of 3, 0, 9. Pairs of 0, 0, 12
       and 4 run at 3.24 with an empty cycle in each draw. Each beat came
       from the current pair and the head pair alone, so two pairs with
       fewer than four survivors between them made a short beat while the
       draw's later pairs waited in the buffer.
     - medium
     - The pair behind the head tops the beat up and then becomes the
       current pair, less what the beat took. DR-58 widened this to a
       fourth pair and took zero pairs out of the buffer. While the output
       is held, a draw that goes on past the window waits for its next
       pair instead of making a short beat.
     - Bench run ``pairs``: the four patterns, each at 3.9 a cycle or more
       (3.024, 2.977, 3.000 and 3.241 before the mend; 3.959, 3.918, 3.959
       and 4.000 after).
   * - DR-57
     - Strips and fans of two- and three-primitive records, every record
       stored before the output opens, run below one record a cycle in
       some draw lengths: nine three-primitive records at 2.30 a cycle, 10
       to 24 at 2.65 to 2.84, nine two-primitive records at 1.83, and
       draws of two or three records at 1.73 to 2.29. A one-instance draw
       wrapped its fetch back to record 3 when the fetch reached the last
       record before the lanes reached the tail, and read three records
       that no lane needed while the next draw's reads waited. At a draw
       boundary the last record's slot and the next draw's tail slots were
       taken in a fixed order, and a draw of two or three records ended
       before the next draw's records had landed.
     - medium
     - A one-instance draw never wraps. The last record's slot can be
       reused once the draw can no longer wrap, a long draw behind another
       takes the tail slots in the order they are freed, and once the next
       draw is whole and fetched, free slots take the records of the draw
       after it.
     - Bench run ``segments``: draws of 2, 3, 9, 10, 14, 16, 20, 24 and 32
       records of two and of three primitives, each at 0.975 of the
       segment length or more.
   * - DR-58
     - 32 list draws of four word pairs holding 1, 1, 1 and 13 survivors,
       all queued before the output opens, run at 3.16 a cycle (beats of 3,
       4, 4, 4 and 1), and pairs of 0, 0, 0 and 16 at 3.24 with an empty
       cycle in each draw. A group came from three pairs at most, and zero
       pairs took places in that window, so three sparse or empty pairs
       made a short beat or none while the draw's later pairs waited.
     - medium
     - The replay drops a pair without survivors at landing and puts the
       draw's last flag on its last non-zero pair by a count of the draw's
       non-zero words. Every pair that reaches the compress then holds a
       survivor, so a group needs at most four pairs. The compress tops a
       group up from the entry behind the head (two survivors at most) and
       from the first survivor of the entry after that.
     - Bench run ``pairs``: pairs of 0/0/0/16, 1/1/1/13, 3/0/0/13,
       0/1/2/13 and 0/0/0/0/20, each at 3.9 a cycle or more.
