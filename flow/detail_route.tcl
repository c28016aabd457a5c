# Detailed route

source flow/corners.tcl
source flow/settings/route.tcl

load_corners global_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/detail_route/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

write_db $build_dir/detail_route/kembs_crs.odb
write_def $build_dir/detail_route/kembs_crs.def
