# Global placement, timing driven

source flow/load.tcl
source flow/settings/place.tcl

load_stage spares

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
global_connect
detailed_placement
check_placement

# Every endpoint must be constrained.
if {![check_setup -verbose]} {
  error "place: check_setup found unconstrained or unclocked pins"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place/kembs_crs.odb
write_def $build_dir/place/kembs_crs.def
write_verilog $build_dir/place/kembs_crs.v
