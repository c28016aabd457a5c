run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,utilization_pct,area_um2
trial_place,2424a47,timing repair after global placement,39.6,0,-23.5,0.099,not routed,66108,58.4,22951
first_route,0d3729b,detailed route fill and GDS,26.7,0,8.9,0.099,0,68561,58.9,23216
freeze_route,cc01ffb,detailed route fill GDS and whole sign-off,31.7,0,8.4,0.099,0,69724,56.05,23304
final_route,d7c778b,detailed route fill GDS views and whole sign-off,39.7,0,7.0,0.099,0,70382,56.29,23401
trial_setup_margin,95713aa,detailed route fill GDS and sign-off slack only,32.8,0,7.8,0.098,0,73242,56.90,23659
trial_hold_delay_cells,95713aa,detailed route fill and GDS,19.4,0,8.5,0.098,0,71009,56.52,23499
closure,95713aa,make signoff from a clean checkout: layout GDS views whole sign-off own checks,25.9,0,8.1,0.098,0,71566,56.72,23581
trial_no_tree_hold_margin,95713aa,detailed route fill and GDS,20.3,0,5.3,0.098,0,71382,56.63,23544
trial_hold_to_margin_a,ecff003 with hold repair to the margin (route margin 5),detailed route and fill,23.7,0,3.2,0.098,0,69387,56.25,23388
trial_hold_to_margin_b,d6d71ba,detailed route fill and sign-off slack only,23.5,0,8.2,0.098,0,69623,56.30,23392
trial_route_hold_margin_11,2ff6fcf with route hold margin 11,detailed route fill and sign-off slack only,23.6,0,10.9,0.098,0,69867,56.34,23424
closure_2,2ff6fcf,make signoff from a clean checkout: layout GDS views whole sign-off own checks,23.5,0,8.2,0.098,0,69623,56.30,23406
release_1_0,82ef476 (build inputs of 2ff6fcf),make signoff at the release bars from a clean checkout: layout GDS views whole sign-off own checks,23.5,0,8.2,0.098,0,69623,56.30,23406
closure_3,ce6dc64,make signoff from a clean checkout: layout GDS views whole sign-off own checks (route hold margin 11),23.6,0,10.9,0.098,0,69867,56.34,23424
record_1_1,0b16b60,make signoff --record from a clean checkout: layout GDS views whole sign-off own checks,23.6,0,10.9,0.098,0,69867,56.34,23424
release_1_1,34357a6 (layout of 0b16b60),make signoff at the release bars from a clean checkout: layout GDS views whole sign-off own checks,23.6,0,10.9,0.098,0,69867,56.34,23424
trial_clock_gating,55164aa with synthesis clock gating (scratch),global route,16.4,0,10.4,0.0989,not routed,60149,56.6,23514
trial_clock_gating_8,55164aa with synthesis clock gating of 8 bits or more (scratch),global route,2.8,0,11.0,0.0984,not routed,59336,55.9,23247
trial_clock_gating_se,55164aa with synthesis clock gating and gate test enables on scan enable (scratch),global route,1.7,0,10.5,0.0999,not routed,57908,56.3,23410
trial_register_policy,55164aa with registers free of names and polarity (scratch),synthesis (estimate with ideal clocks),-517.2,n/a,n/a,n/a,not placed,60908,n/a,20826
trial_clock_gating_se_routed,55164aa with synthesis clock gating and gate test enables on scan enable (scratch),detailed route lead ECO fill and GDS (flow timing only),10.1,0,11.1,0.0999,0,57954,56.32,23414
record_1_2,105e39f,make signoff --record from a clean checkout: layout GDS views whole sign-off own checks,25.8,0,11.1,0.2% of the die over capacity at global route,0,56360,56.21,23368
area_recovery_high,93a23ab with synthesis at high effort (scratch),detailed route lead ECO fill and GDS (flow timing; sign-off slack +59.3 hold +8.9),45.1,0,11.1,not read,0,56997,56.04,23300
area_recovery_area_high,93a23ab with synthesis at high effort for area (scratch),detailed route lead ECO fill and GDS (flow timing; sign-off slack +47.3 hold +9.0),38.6,0,11.1,not read,0,56828,56.01,23286
area_recovery_max,932ae35 with synthesis at highest effort (scratch),detailed route lead ECO fill and GDS (flow timing; sign-off slack +45.8 hold +9.5),25.8,0,11.1,not read,0,56360,56.21,23368
area_recovery_no_place_repair,932ae35 with high effort and placement without its own buffering (scratch),detailed route lead ECO fill and GDS (flow timing only),25.3,0,11.1,not read,0,56729,56.21,23369
area_recovery_scan_order,93a23ab with scan chains ordered by clock gate (scratch),global route,3.0,0,8.3,not read,not routed,58301,n/a,n/a
release_1_2,eb49fb2 (layout of 105e39f),make signoff at the release bars from a clean checkout: layout GDS views whole sign-off own checks,25.8,0,11.1,0.2% of the die over capacity at global route,0,56360,56.21,23368
spares_trim_after,1891138 with spare cells (scratch),detailed route lead ECO fill and GDS (flow timing; 1869 hold buffers),32.2,0,11.1,0.2% of the die over capacity at global route,0,57198,56.29,23401
spares_trim_first,f26d42f with spare cells and the lead trim ahead of the global-route repair (scratch),detailed route lead ECO fill and GDS (flow timing; 1610 hold buffers),23.9,0,11.1,0.2% of the die over capacity at global route,0,56939,56.37,23438
record_1_3,4c4b54d,make signoff --record from a clean checkout: layout GDS views whole sign-off own checks,23.9,0,11.1,0.2% of the die over capacity at global route,0,56939,56.37,23438
release_1_3,9910ce6 (layout of 4c4b54d),make signoff at the release bars from a clean checkout: layout GDS views whole sign-off own checks,23.9,0,11.1,0.2% of the die over capacity at global route,0,56939,56.37,23438
eco_spare_g10,440010c with spare_g10_nand0 at the fill compare (scratch),ECO reconnection and detailed route of 34 nets; ECO sign-off trial,not recorded,not recorded,not recorded,incremental global route of the ECO nets only,0,56939,56.37,23438
eco_spare_g11,440010c (scratch),ECO reconnection and detailed route of 34 nets (flow timing),23.9,0,11.1,incremental global route of the ECO nets only,0,56939,56.37,23438
record_1_4,d51193b,make signoff --record from a clean checkout: base layout and ECO both signed off with own checks,23.9,0,11.1,incremental global route of the ECO nets only,0,56939,56.37,23438
port_gate_bypass,d2cb911,detailed route and GDS (flow timing),-160.7,-921.0,11.1,not recorded,0,not recorded,not recorded,not recorded
port_gate_stage,f98235a,detailed route and GDS; sign-off slack and electrical (setup +60.0 ps hold +7.2 ps),30.5,0,10.9,not recorded,0,not recorded,not recorded,not recorded
compress_head,ef44609,detailed route and GDS (flow timing),11.9,0,10.8,not recorded,0,not recorded,not recorded,not recorded
walk_resident,23b3007,detailed route and GDS (flow timing),23.7,0,11.1,not recorded,0,not recorded,not recorded,not recorded
compress_window,0244ea1,detailed route and GDS and views (flow timing),28.9,0,11.0,4 tracks on 4 gcell edges,0,59974,57.35,23842
record_1_5,71d83c8,make signoff --record from a clean checkout: SIGNOFF FAIL on two planted faults whose command is the open utilization check; 11 own checks pass and utilization open,28.9,0,11.0,4 tracks on 4 gcell edges,0,59974,57.35,23842
signoff_1_5,ca398f2,make signoff from a clean checkout: SIGNOFF OPEN (30 groups pass; two planted faults of the open utilization check pending); 11 own checks pass and utilization open,28.9,0,11.0,4 tracks on 4 gcell edges,0,59974,57.35,23842
clock_gate_sizes,a08f0f9,detailed route and GDS and views (flow timing),22.6,0,10.6,3 tracks on 3 gcell edges,0,59107,55.34,23009
record_1_6,072ddc8,make signoff --record from a clean checkout: SIGNOFF PASS (29 groups pass; lock not applicable outside the working checkout's folder); 12 own checks pass,22.6,0,10.6,3 tracks on 3 gcell edges,0,59107,55.34,23009
release_1_6,d288b0e,make signoff --release from a clean checkout: SIGNOFF PASS at the release bars (31 groups pass; record 37 of 37; faults 13 of 13); 12 own checks pass,22.6,0,10.6,3 tracks on 3 gcell edges,0,59107,55.34,23009
three_repairs,3547141,detailed route and GDS and views (flow timing),43.1,0,11.1,15 tracks on 15 gcell edges,0,61518,56.17,23354
record_1_7,5854216,make signoff --record from a clean checkout: SIGNOFF PASS (30 groups pass); 12 own checks pass,43.1,0,11.1,15 tracks on 15 gcell edges,0,61518,56.17,23354
release_1_7,b86ff5f,make signoff --release from a clean checkout: SIGNOFF PASS at the release bars (31 groups pass; record 54 of 54; faults 13 of 13); 12 own checks pass,43.1,0,11.1,15 tracks on 15 gcell edges,0,61518,56.17,23354
compress_or_at_landing,none (working tree with the first compress repair),detailed route and GDS (flow timing): setup missed through the OR of the landing pair,-87.6,-2240.6,11.1,not recorded,not recorded,not recorded,56.35,23429
two_repairs,6113e5e,detailed route and GDS and views (flow timing),19.9,0,9.7,18 tracks on 18 gcell edges,0,62224,56.33,23421
record_1_8,f5363a8,make signoff --record from a clean checkout: SIGNOFF PASS (30 groups pass); 12 own checks pass,19.9,0,9.7,18 tracks on 18 gcell edges,0,62224,56.33,23421
release_1_8,45d8e88,make signoff --release from a clean checkout: SIGNOFF PASS at the release bars (31 groups pass; record 77 of 77; faults 13 of 13); 12 own checks pass,19.9,0,9.7,18 tracks on 18 gcell edges,0,62224,56.33,23421
