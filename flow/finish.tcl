# Fill, final database, DEF and netlist, and timing on extracted wires

source flow/corners.tcl
source flow/settings/route.tcl

load_corners lead_eco

filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/final/kembs_crs.odb
write_def $build_dir/final/kembs_crs.def
write_verilog -remove_cells $fill_cells $build_dir/final/kembs_crs.v

# The extraction drops the router's patches, so it comes after the writes.
# The constraints follow it, since the port budgets' reference register is
# picked on the extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/kembs_crs.spef
read_spef -corner SS $build_dir/final/kembs_crs.spef
read_spef -corner FF $build_dir/final/kembs_crs.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -format end > $build_dir/final/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/final/hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $build_dir/final/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {capacitance slew fanout} > $build_dir/final/hold_paths.txt
report_clock_skew
set memories [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
foreach corner {SS FF} {
  dict for {memory lead} [memory_leads $memories $corner] {
    puts "memory lead $corner $memory [format %.1f $lead]"
  }
}
report_corner_slacks
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
