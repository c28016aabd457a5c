# Slow and fast corners for the stages after the clock tree

source flow/settings/common.tcl
source $::env(ROUTER_OPTIONS)

# The fast views share the slow ones' releases; the memories have one view.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

proc load_corners {stage} {
  global build_dir sdc_file platform_dir dont_use_cells
  global tech_lef cell_lefs memory_masters slow_libs fast_libs
  define_corners SS FF
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lib $slow_libs {
    read_liberty -corner SS $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner FF $lib
  }
  read_db $build_dir/$stage/kembs_crs.odb
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Midway between early and late arrival of the rising clock at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

# Registers whose outputs reach a memory's inputs, through buffers and
# inverters only.
proc collar_registers {memory} {
  set found {}
  foreach pin [get_pins $memory/* -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} continue
    set current $pin
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [$driver instance]
      if {[get_property $cell is_sequential]} {
        lappend found [get_full_name $cell]
        break
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} break
      set current $inputs
    }
  }
  lsort -unique $found
}

# Lead of a memory clock over the mean of the given registers, in ps.
proc memory_lead {memory registers corner} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival [get_pins $register/CLK] $corner]}]
  }
  expr {$sum / [llength $registers] - [clock_arrival [get_pins $memory/clk] $corner]}
}

# Lead of each memory clock over its collar registers, in ps.
proc memory_leads {memories corner} {
  set leads {}
  foreach memory $memories {
    dict set leads $memory [memory_lead $memory [collar_registers $memory] $corner]
  }
  return $leads
}

# worst setup and hold slack at each corner, over the path groups
proc report_corner_slacks {} {
  foreach corner {SS FF} {
    foreach delay {max min} {
      with_output_to_variable text {report_checks -corner $corner -path_delay $delay -format slack_only}
      set slacks [regexp -all -inline -line -- {-?[0-9]+\.[0-9]+$} $text]
      if {![llength $slacks]} {
        error "no $delay slack at $corner"
      }
      puts "worst slack $corner $delay [tcl::mathfunc::min {*}$slacks]"
    }
  }
}

# Functional and shift modes, each at SS and FF. In shift clk and apb_pclk run
# in phase, so the crossing that the functional constraints cut for hold is
# timed, and repaired, there.
proc load_modes {} {
  global sdc_file slow_libs fast_libs
  read_sdc -mode func $sdc_file
  read_sdc -mode shift constraints/shift.sdc
  define_scene shift_SS -mode shift -liberty $slow_libs
  define_scene shift_FF -mode shift -liberty $fast_libs
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
}

# The tree builder may pick faster buffers than the plan's LVT, so every
# clock buffer is set back to its LVT twin, except those named in keep.
proc clock_buffers_to_lvt {keep} {
  set swapped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $keep} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^((BUF|INV|CKINV)[^_]*_ASAP7_75t)_(R|SL)$} $master -> base]} continue
      set cell [get_cells [$inst getName]]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $cell [get_lib_cells */${base}_L]
      $inst setDoNotTouch $dont_touch
      incr swapped
    }
  }
  puts "clock buffers set to LVT: $swapped"
}

# median of the memory leads at SS
proc median_memory_lead {memories} {
  set leads [lsort -real [dict values [memory_leads $memories SS]]]
  return [lindex $leads [expr {[llength $leads] / 2}]]
}

# Delay the whole register branch by one buffer after the port, in the size
# whose median lead is nearest the aim, or not at all if none is nearer.
proc delay_register_branch {tops memories x y} {
  global macro_lead clock_delay_buffers
  set name register_clock_delay
  set none [expr {abs([median_memory_lead $memories] - $macro_lead)}]
  # A net may not share its name with a cell in the written netlist.
  set net ${name}_out
  make_instance $name [get_lib_cells */[lindex $clock_delay_buffers 0]]
  make_net $net
  connect_pin $net [get_pins $name/Y]
  foreach pin $tops {
    disconnect_pin clk $pin
    connect_pin $net $pin
  }
  connect_pin clk [get_pins $name/A]
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set best ""
  set best_error $none
  foreach size $clock_delay_buffers {
    replace_cell [get_cells $name] [get_lib_cells */$size]
    estimate_parasitics -placement
    set lead [median_memory_lead $memories]
    puts "$name $size: median lead [format %.1f $lead] ps"
    if {abs($lead - $macro_lead) < $best_error} {
      set best $size
      set best_error [expr {abs($lead - $macro_lead)}]
    }
  }

  if {$best eq ""} {
    foreach pin $tops {
      disconnect_pin $net $pin
      connect_pin clk $pin
    }
    disconnect_pin clk [get_pins $name/A]
    delete_instance [get_cells $name]
    delete_net [get_nets $net]
    puts "$name: none"
  } else {
    replace_cell [get_cells $name] [get_lib_cells */$best]
    $inst setDoNotTouch 1
    puts "$name: $best"
  }
  estimate_parasitics -placement
}

# One buffer right at each memory's clock pin. A delay on the shared memory
# branch took 30 to 50 ps, too much, and small leaf buffers on the long leaf
# wires were estimated 10 to 16 ps off the extracted leads. The trim then
# sizes these buffers, on a net of a few microns.
proc delay_memory_pins {memories cell} {
  set block [ord::get_db_block]
  set index 0
  foreach memory $memories {
    set pin [get_pins $memory/clk]
    set leaf [get_nets -of_objects $pin]
    set name memory_clock_delay_$index
    make_instance $name [get_lib_cells */$cell]
    make_net ${name}_out
    disconnect_pin [get_full_name $leaf] $pin
    connect_pin ${name}_out $pin
    connect_pin ${name}_out [get_pins $name/Y]
    connect_pin [get_full_name $leaf] [get_pins $name/A]
    set box [[[$block findInst [get_full_name [$pin instance]]] findITerm clk] getBBox]
    set inst [$block findInst $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "memory clock pins behind a delay buffer: $index"
}

# Size each memory's leaf buffer until its clock leads the collar registers
# by macro_lead within the tolerance at SS. A memory that would go back to a
# size it had keeps the one of the two whose lead is nearer the aim.
proc trim_memory_leads {memories parasitics {aim ""} {tolerance ""}} {
  global macro_lead memory_lead_tolerance memory_driver_sizes
  if {$aim eq ""} {
    set aim $macro_lead
  }
  if {$tolerance eq ""} {
    set tolerance $memory_lead_tolerance
  }
  set tried {}
  set settled {}
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    set raised {}
    dict for {memory lead} [memory_leads $memories SS] {
      if {$memory in $settled} continue
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $memory/clk]] -filter "direction == output"]
      set inst [[ord::get_db_block] findInst [get_full_name [$driver instance]]]
      set cell [get_property [get_lib_cells -of_objects [$driver instance]] name]
      if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $cell -> base flavor]} continue
      set size [lsearch -exact $memory_driver_sizes $base]
      if {$size < 0} continue
      set largest [expr {[llength $memory_driver_sizes] - 1}]

      # A leaf at its largest size leaves the rest to the buffer above it,
      # which its neighbours share, so their trim starts again.
      if {$lead < $aim - $tolerance && $size == $largest} {
        set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
        set parent [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $parent] != 1 || [$parent instance] in $raised} continue
        set parent_cell [get_property [get_lib_cells -of_objects [$parent instance]] name]
        if {![regexp {^(BUFx[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $parent_cell -> parent_base parent_flavor]} continue
        set parent_size [lsearch -exact $memory_driver_sizes $parent_base]
        if {$parent_size < 0 || $parent_size == $largest} continue
        set resized [lindex $memory_driver_sizes [expr {$parent_size + 1}]]_$parent_flavor
        puts "$memory: lead [format %.1f $lead] ps, buffer above its leaf now $resized"
        set parent_inst [[ord::get_db_block] findInst [get_full_name [$parent instance]]]
        set dont_touch [$parent_inst isDoNotTouch]
        $parent_inst setDoNotTouch 0
        replace_cell [$parent instance] [get_lib_cells */$resized]
        $parent_inst setDoNotTouch $dont_touch
        lappend raised [$parent instance]
        set tried {}
        set settled {}
        incr changed
        continue
      }
      dict set tried $memory $size $lead
      set next $size
      if {$lead < $aim - $tolerance && $size < [llength $memory_driver_sizes] - 1} {
        incr next
      } elseif {$lead > $aim + $tolerance && $size > 0} {
        incr next -1
      }
      if {$next == $size} continue
      if {[dict exists $tried $memory $next]} {
        lappend settled $memory
        set other [dict get $tried $memory $next]
        if {abs($other - $aim) >= abs($lead - $aim)} continue
      }
      set resized [lindex $memory_driver_sizes $next]_$flavor
      puts "$memory: lead [format %.1f $lead] ps, leaf buffer now $resized"
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [$driver instance] [get_lib_cells */$resized]
      $inst setDoNotTouch $dont_touch
      incr changed
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics $parasitics
  }
}
