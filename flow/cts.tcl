# Clock trees, memory clock branches, then setup and hold repair at SS and FF

source flow/corners.tcl
source flow/settings/cts.tcl

load_corners repair
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire values are those of a thin layer. The tree is
# routed on M4 to M7, so it is sized with M5's.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# memories on a net of their own, behind a root buffer at the clock port
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
make_instance memory_clock_root [get_lib_cells */$clock_root_buffer]
make_net memory_clock
connect_pin memory_clock [get_pins memory_clock_root/Y]
foreach memory $memories {
  disconnect_pin clk [get_pins $memory/clk]
  connect_pin memory_clock [get_pins $memory/clk]
}
connect_pin clk [get_pins memory_clock_root/A]
set port_box [[[$block findBTerm clk] getBPins] getBBox]
set root [$block findInst memory_clock_root]
$root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + $dbu}]
$root setPlacementStatus PLACED

# The memory tree is built first, and the register tree then leaves it as
# it stands.
clock_tree_synthesis -clk_nets memory_clock -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_sink_slew $clock_max_sink_slew

# register trees of clk and apb_pclk
clock_tree_synthesis -clk_nets {clk apb_pclk} -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# The tree builder hangs the memory root on the register tree's root. The
# memory tree is fed from the port instead, without the root buffer, which
# gives the memories their lead.
set memory_tops [get_pins -of_objects [get_nets memory_clock] -filter "direction == input"]
disconnect_pin [get_full_name [get_nets -of_objects [get_pins memory_clock_root/A]]] [get_pins memory_clock_root/A]
foreach pin $memory_tops {
  disconnect_pin memory_clock $pin
  connect_pin clk $pin
}
delete_instance [get_cells memory_clock_root]
delete_net [get_nets memory_clock]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The register trees come out 30 ps deeper or shallower from one placement
# to the next, which is more than the leaf trim below can take up. So a lead
# that is short gets the register branch delayed by one buffer after the
# port, and one that is long gets a buffer at each memory clock pin.
set register_tops {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {$pin ni $memory_tops} {
    lappend register_tops $pin
  }
}
set delay_x [$port_box xMin]
set delay_y [expr {[[$block getCoreArea] yMin] + $dbu}]
set lead [median_memory_lead $memories]
puts "median memory lead before the branch delay: [format %.1f $lead] ps"
if {$lead < $macro_lead - $memory_lead_tolerance} {
  delay_register_branch $register_tops $memories $delay_x $delay_y
} elseif {$lead > $macro_lead + $memory_lead_tolerance} {
  delay_memory_pins $memories $memory_pin_buffer
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory tree
set memory_tree [lmap pin $memory_tops {$pin instance}]
set nets [lmap cell $memory_tree {get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]}]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set cell [$pin instance]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend memory_tree $cell
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set nets $next
}

# LVT register trees, then the memory leads. The memory branch keeps the
# builder's faster buffers, because in LVT its largest leaf buffers left 12
# of the 20 leads under 60 ps.
clock_buffers_to_lvt [lmap cell $memory_tree {get_full_name $cell}]
estimate_parasitics -placement
trim_memory_leads $memories -placement

# The repair below must leave the memory tree as it is.
set_dont_touch $memory_tree

# Port budgets follow the built tree.
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement

report_clock_latency
report_clock_skew
foreach corner {SS FF} {
  dict for {memory lead} [memory_leads $memories $corner] {
    puts "memory lead $corner $memory [format %.1f $lead]"
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_utilization $max_utilization
detailed_placement
check_placement
estimate_parasitics -placement
trim_memory_leads $memories -placement

report_checks -path_delay max -group_path_count 20 -format end > $build_dir/cts/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/cts/hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $build_dir/cts/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {capacitance slew fanout} > $build_dir/cts/hold_paths.txt
report_clock_skew
foreach corner {SS FF} {
  dict for {memory lead} [memory_leads $memories $corner] {
    puts "memory lead $corner $memory [format %.1f $lead]"
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build_dir/cts/kembs_crs.odb
write_def $build_dir/cts/kembs_crs.def
write_verilog $build_dir/cts/kembs_crs.v
