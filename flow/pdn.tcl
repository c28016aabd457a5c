# Power grid: rails, logic straps, memory straps and the top mesh

source flow/load.tcl
source flow/settings/pdn.tcl

load_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# logic: rails on M1 and M2, straps on M5 and M6, via stacks through M7, mesh
# on M8 and M9 with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 straps across each macro onto its M4 supply pins, joined to the
# M6 straps above
define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width -pitch $memory_m5_pitch -offset [expr {$memory_m5_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn/kembs_crs.odb
write_def $build_dir/pdn/kembs_crs.def
