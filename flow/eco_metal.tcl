# Metal-only ECO on the final database: pins of placed cells are reconnected
# from a table, and only the nets that the table touches are routed again.

source flow/corners.tcl
source flow/settings/route.tcl

set eco_table $::env(ECO_TABLE)
set eco_dir $::env(ECO_OUT)

load_corners final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# table: instance pin net, with "-" for a pin left open
set edits {}
set file [open $eco_table]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  if {[llength $line] != 3} {
    error "$eco_table: expected instance pin net, got \"$line\""
  }
  lappend edits $line
}
close $file

proc touch_net {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

global_route -start_incremental

# Spare gates and their ties are dont_touch, so it is lifted for the edit and
# put back on every cell of the table afterwards.
set touched {}
set instances {}
foreach edit $edits {
  lassign $edit name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name: no such instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name/$pin: no such pin"
  }
  if {![dict exists $instances $name]} {
    dict set instances $name [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  touch_net $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net_name eq "-"} {
    if {$old eq "NULL"} {
      error "$name/$pin: already open"
    }
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "new net $net_name"
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch_net $net
}
dict for {name dont_touch} $instances {
  [$block findInst $name] setDoNotTouch 1
}

# A net left with a single pin, or none, is an error of the table.
set nets [lsort [dict keys $touched]]
foreach name $nets {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  incr pins [llength [$net getBTerms]]
  if {$pins < 2} {
    error "$name has $pins pin(s) after the edit"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $edits] connections on [dict size $instances] cells, [llength $nets] nets rerouted"
set file [open $eco_dir/nets.txt w]
puts $file [join $nets "\n"]
close $file

global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

if {[llength [$block getInsts]] != $instance_count} {
  error "cell count changed from $instance_count to [llength [$block getInsts]]"
}

write_db $eco_dir/kembs_crs.odb
write_def $eco_dir/kembs_crs.def
write_verilog -remove_cells $fill_cells $eco_dir/kembs_crs.v

# extracted timing, as the final stage reads it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/kembs_crs.spef
read_spef -corner SS $eco_dir/kembs_crs.spef
read_spef -corner FF $eco_dir/kembs_crs.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -format end > $eco_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $eco_dir/hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} > $eco_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {capacitance slew fanout} > $eco_dir/hold_paths.txt
report_corner_slacks
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
