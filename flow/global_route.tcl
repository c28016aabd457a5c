# Global route, then setup and hold repair on its parasitics at SS and FF

source flow/corners.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

load_corners cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

# The port budgets' reference register is picked again on the routed wires.
estimate_parasitics -global_routing
load_modes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Memory leads again, on the routed wires, ahead of the repair, so that the
# hold repair at the memory inputs sees the leads as trimmed. Trimmed after
# it, leads that had come out short had already bought hold buffers.
global_route -start_incremental
set memories [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
trim_memory_leads $memories -global_routing $macro_lead_routed $memory_lead_tolerance_routed

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_utilization $max_utilization

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/global_route/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/global_route/hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $build_dir/global_route/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {capacitance slew fanout} > $build_dir/global_route/hold_paths.txt
report_clock_skew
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

write_db $build_dir/global_route/kembs_crs.odb
write_def $build_dir/global_route/kembs_crs.def
