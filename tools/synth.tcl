# gatesyn script: kembs_crs at the slow corner
#   gatesyn tools/synth.tcl (settings come from tools/tools.mk through the environment)

set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Slow corner, LVT first so that it sets the units; the macros' views come last
# because they are in ns and pF.
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Flops stay LVT, DFFHQx4 has no scan twin, scan flops come only from the
# layout's swap. Clock gates are named below (set_clock_gating).
set_dont_use {DFFHQx4_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers pair by name with the RTL, for the sign-off's register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $::env(SYNTH_TOP) {*}$::env(SYNTH_PARAMETERS) {*}$::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates instantiated by the RTL (none today) are kept even where always
# enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# A load enable that registers share becomes an integrated clock gate in
# place of a hold-loop select per register bit (the kit has no enable flop).
# Synthesis ties each gate's test enable low; the scan swap step joins it to
# test_scan_en, so that every gate is open while the chains shift.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# The bypass instances and the macro read nets are kept, so that the first
# cell on every macro output is the test-mode bypass. Without them the
# comparator's reductions were pulled onto the macro outputs, out of scan.
set bypasses [get_cells -hierarchical *collar*.bypass]
set read_nets [get_nets -hierarchical *collar*.macro_rdata*]
if {[llength $bypasses] != 20 || [llength $read_nets] == 0} {
  error "[llength $bypasses] test bypasses and [llength $read_nets] macro read nets found, expected 20 and their nets"
}
set_dont_touch $bypasses
set_dont_touch $read_nets

# The longest search of the sized cells: against the default effort, 2,600
# fewer cells at synthesis and about 1,600 fewer routed, for 100 s.
synthesize -effort max -stages $out_dir/stages -words $out_dir/words.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
write_netlist $out_dir/kembs_crs.v
