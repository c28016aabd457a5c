# Memory clock leads on the extracted routes, trimmed by a metal ECO

source flow/corners.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

load_corners detail_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set memories [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set collars {}
foreach memory $memories {
  dict set collars $memory [collar_registers $memory]
}
lassign $memory_lead_window lead_low lead_high
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]

# Parasitics as the final stage extracts them, read at both corners
proc extract_routes {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# leads at SS, printed, and the memories outside the window
proc leads_outside {label} {
  global memories collars lead_low lead_high
  set outside {}
  foreach memory $memories {
    set lead [memory_lead $memory [dict get $collars $memory] SS]
    set mark ""
    if {$lead < $lead_low || $lead > $lead_high} {
      lappend outside $memory
      set mark " outside"
    }
    puts "memory lead $label $memory [format %.1f $lead]$mark"
  }
  return $outside
}

# driver pin of a memory's clock, and the number of pins it drives
proc clock_driver {memory} {
  get_pins -of_objects [get_nets -of_objects [get_pins $memory/clk]] -filter "direction == output"
}

proc load_count {driver} {
  llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
}

# Steps the buffer at a memory's clock pin through the driver sizes for as
# long as its lead, on the last extraction, comes nearer the aim. Returns the
# buffer's name if its size changed.
proc trim_pin_buffer {memory aim} {
  global collars memory_driver_sizes
  set registers [dict get $collars $memory]
  set driver [clock_driver $memory]
  set name [get_full_name [$driver instance]]
  set cell [get_property [get_lib_cells -of_objects [$driver instance]] name]
  if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $cell -> base flavor]
      || [set size [lsearch -exact $memory_driver_sizes $base]] < 0} {
    puts "$memory: clock pin driven by $name ($cell), not a delay buffer of the trim"
    return ""
  }
  # A driver shared with other sinks would move their leads as well.
  if {[load_count $driver] != 1} {
    puts "$memory: $name drives [load_count $driver] pins, so it keeps its size"
    return ""
  }
  set inst [[ord::get_db_block] findInst $name]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0

  set lead [memory_lead $memory $registers SS]
  set step [expr {$lead < $aim ? 1 : -1}]
  set first $size
  while {$size + $step >= 0 && $size + $step < [llength $memory_driver_sizes]} {
    replace_cell [get_cells $name] [get_lib_cells */[lindex $memory_driver_sizes [expr {$size + $step}]]_$flavor]
    set trial [memory_lead $memory $registers SS]
    if {abs($trial - $aim) >= abs($lead - $aim)} {
      replace_cell [get_cells $name] [get_lib_cells */[lindex $memory_driver_sizes $size]_$flavor]
      break
    }
    incr size $step
    set lead $trial
  }
  $inst setDoNotTouch $dont_touch

  if {$size == $first} {
    puts "$memory: $name stays $cell"
    return ""
  }
  puts "$memory: $name from $cell to [lindex $memory_driver_sizes $size]_$flavor, lead [format %.1f $lead] ps expected"
  return $name
}

# Nets a new pin buffer may hang on: the clock pin's own net, which delays
# the memory, then the input net of each buffer above it, each earlier.
proc tap_nets {memory levels} {
  set net [get_nets -of_objects [get_pins $memory/clk]]
  set nets [list [get_full_name $net]]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![get_property [get_lib_cells -of_objects [$driver instance]] is_buffer]} break
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
    lappend nets [get_full_name $net]
  }
  return $nets
}

# Puts a new buffer right at a memory's clock pin and tries it in each driver
# size on the tap nets, nearest first, keeping the pair whose lead comes
# nearest the aim. The search stops at the first net that brings the lead
# inside the window, because a branch higher up the tree is longer, is
# estimated worse and loads more memories. A leaf buffer that is left with
# no load is removed. Returns the new
# buffer and the nets whose wires must be drawn again, or nothing if no pair
# brings the lead nearer.
proc hang_memory_clock {memory aim} {
  global collars memory_driver_sizes memory_lead_buffer_flavor memory_lead_tap_levels
  global lead_low lead_high
  set block [ord::get_db_block]
  set registers [dict get $collars $memory]
  set pin [get_pins $memory/clk]
  set lead [memory_lead $memory $registers SS]
  set taps [tap_nets $memory $memory_lead_tap_levels]
  set leaf [get_full_name [[clock_driver $memory] instance]]
  set old_net [lindex $taps 0]

  set dbu [$block getDbUnitsPerMicron]
  set box [[[$block findInst $memory] findITerm clk] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $memory_driver_sizes 0]_$memory_lead_buffer_flavor] \
    -load_pins $pin -location $location -buffer_name memory_clock_lead -net_name memory_clock_lead_net]
  set name [get_full_name $buffer]
  set input [get_pins $name/A]

  set best ""
  set best_error [expr {abs($lead - $aim)}]
  set current $old_net
  foreach tap $taps {
    if {$tap ne $current} {
      disconnect_pin $current $input
      connect_pin $tap $input
      set current $tap
    }
    foreach size $memory_driver_sizes {
      replace_cell [get_cells $name] [get_lib_cells */${size}_$memory_lead_buffer_flavor]
      set trial [memory_lead $memory $registers SS]
      if {abs($trial - $aim) < $best_error} {
        set best [list $tap $size $trial]
        set best_error [expr {abs($trial - $aim)}]
      }
    }
    if {$best ne "" && [lindex $best 2] >= $lead_low && [lindex $best 2] <= $lead_high} break
  }

  if {$best eq ""} {
    set out [get_full_name [get_nets -of_objects $pin]]
    disconnect_pin $current $input
    disconnect_pin $out $pin
    connect_pin $old_net $pin
    delete_instance [get_cells $name]
    delete_net [get_nets $out]
    puts "$memory: no tap net and size of a new buffer brings the lead nearer"
    return ""
  }
  lassign $best tap size trial
  if {$tap ne $current} {
    disconnect_pin $current $input
    connect_pin $tap $input
  }
  replace_cell [get_cells $name] [get_lib_cells */${size}_$memory_lead_buffer_flavor]
  puts "$memory: new ${size}_$memory_lead_buffer_flavor $name on $tap, lead [format %.1f $trial] ps expected"

  # The leaf's input net loses a load and keeps a stub of wire to it.
  set nets {}
  set driver [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
  if {[load_count $driver] == 0} {
    set leaf_input [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]]]
    set leaf_output [get_full_name [get_nets -of_objects $driver]]
    [$block findInst $leaf] setDoNotTouch 0
    disconnect_pin $leaf_input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
    disconnect_pin $leaf_output $driver
    delete_instance [get_cells $leaf]
    delete_net [get_nets $leaf_output]
    lappend nets $leaf_input
    puts "$memory: $leaf removed, it drove nothing else"
  }
  return [list $name $nets]
}

# Wires of every signal net on the given instances, and of the other nets
# given, are taken off, so the router draws them again.
proc destroy_wires {names {extra_nets {}}} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $extra_nets {
    dict set nets $name [$block findNet $name]
  }
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Violations in the router's report; a line that is not understood fails.
proc count_violations {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "violation report $report not understood"
  }
  return $count
}

# Metal ECO, after the resizes and new buffers: those are legalized with
# every other cell locked, so only they can move, and their nets are routed
# again.
proc route_eco {names extra_nets report} {
  global detail_route_iterations
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "nets routed again: [join [lsort [destroy_wires $names $extra_nets]] {, }]"
  global_route -end_incremental

  # The router can stop on a pin that it finds no access to, on a net that
  # the ECO did not touch. The wires of the pins and nets that its message
  # names are then destroyed as well, and it runs again.
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $detail_route_iterations -verbose 1} message]} break
    set named {}
    foreach token [regexp -all -inline {[^\s,()']+} $message] {
      set iterm [$block findITerm $token]
      if {$iterm ne "NULL"} {
        lappend named [[$iterm getInst] getName]
      }
    }
    if {$attempt >= 2 || ![llength $named]} {
      error "detailed route of the ECO failed: $message"
    }
    puts "detailed route stopped, routing again: [join [destroy_wires $named] {, }]"
  }
  set violations [count_violations $report]
  puts "router violations after the ECO: $violations"
  if {$violations} {
    error "$violations router violations after the ECO, in $report"
  }
}

# The database is written ahead of each extraction, so that it holds the
# wires exactly as routed.
define_process_corner -ext_model_index 0 X
for {set round 0} {1} {incr round} {
  write_db $build_dir/lead_eco/kembs_crs.odb
  write_def $build_dir/lead_eco/kembs_crs.def
  extract_routes $build_dir/lead_eco/round_$round.spef
  set outside [leads_outside "round $round"]
  if {![llength $outside]} break
  if {$round >= $memory_lead_eco_rounds} {
    error "[llength $outside] leads outside $lead_low to $lead_high ps after $round ECO rounds: [join $outside {, }]"
  }

  # A lead is first trimmed with the size of its own pin buffer. Where that
  # buffer is at the end of its sizes, or is shared, or is a tree buffer, a
  # new buffer takes the pin, hung where the clock arrives early enough.
  global_route -start_incremental
  set changed {}
  set extra_nets {}
  foreach memory $outside {
    set name [trim_pin_buffer $memory $lead_aim]
    if {$name eq ""} {
      lassign [hang_memory_clock $memory $lead_aim] name nets
      lappend extra_nets {*}$nets
    }
    if {$name ne ""} {
      lappend changed $name
    }
  }
  if {[llength $changed] < [llength $outside]} {
    error "[llength $outside] leads outside $lead_low to $lead_high ps, and for [expr {[llength $outside] - [llength $changed]}] of them no buffer brings the lead nearer: [join $outside {, }]"
  }
  route_eco $changed $extra_nets $build_dir/lead_eco/drc_$round.rpt
}
puts "memory leads inside $lead_low to $lead_high ps after $round ECO rounds"

# Hold on the extracted wires, in both modes. A lead trimmed above moves the
# hold slack at its memory's inputs, and the repairs before routing kept
# nothing in hand beyond the margin, so ends under it get hold buffers here,
# routed by the same metal ECO.
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

load_modes
read_spef $build_dir/lead_eco/round_$round.spef
report_corner_slacks
set before [instance_masters]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_repair_options -max_utilization $max_utilization
set changed {}
dict for {name master} [instance_masters] {
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    lappend changed $name
  }
}
puts "cells added or resized by the hold repair: [llength $changed]"
if {[llength $changed]} {
  route_eco $changed {} $build_dir/lead_eco/drc_hold.rpt
  write_db $build_dir/lead_eco/kembs_crs.odb
  write_def $build_dir/lead_eco/kembs_crs.def
  extract_routes $build_dir/lead_eco/hold.spef
  read_spef $build_dir/lead_eco/hold.spef
  set outside [leads_outside "after hold repair"]
  if {[llength $outside]} {
    error "[llength $outside] leads outside $lead_low to $lead_high ps after the hold repair: [join $outside {, }]"
  }
  report_corner_slacks
}
