# Timing repair after global placement, at the slow corner

source flow/load.tcl
source flow/settings/repair.tcl

load_stage place

# A buffer on every port, clock ports aside, so the block's pins see one
# known cell and the inside logic is kept off the board's wires.
buffer_ports -inputs -outputs -max_utilization $max_utilization

# The timing repairs would otherwise take some port buffers out, or trade
# them for inverters, so they are kept as placed.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/repair/setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {capacitance slew fanout} > $build_dir/repair/setup_paths.txt
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/repair/kembs_crs.odb
write_def $build_dir/repair/kembs_crs.def
write_verilog $build_dir/repair/kembs_crs.v
