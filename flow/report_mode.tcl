# Timing of one sign-off mode on the repaired placement, at the slow corner

source flow/load.tcl

set mode $::env(MODE)
load_kit
read_db $build_dir/repair/kembs_crs.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

if {![check_setup -verbose]} {
  puts "report $mode: check_setup found unconstrained or unclocked pins"
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/repair/$mode.ends.txt
report_checks -path_delay max -group_path_count 3 > $build_dir/repair/$mode.paths.txt
