# Memory clock leads, or the hold slack at the memory inputs, at one corner
# on a routed netlist and its extraction

source flow/settings/common.tcl

# One corner per session, so that no figure can take another corner's delays.
# The fast views share the slow ones' releases, and the memories have one view.
set corner $::env(LEADS_CORNER)
set reading $::env(LEADS_READ)
if {$corner eq "SS"} {
  set libs $slow_libs
} elseif {$corner eq "FF"} {
  set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
} else {
  error "unknown corner $corner"
}
if {$reading ni {leads hold}} {
  error "unknown reading $reading"
}
puts "corner $corner reading $reading constraints $::env(LEADS_SDC)"

foreach lib $libs {
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}
read_verilog $::env(LEADS_NETLIST)
link_design $design
read_spef $::env(LEADS_SPEF)

# The constraints are sourced rather than read, because they find their parts
# through info script, which this timer's read_sdc leaves unset.
set ::clock_tree_built 1
source $::env(LEADS_SDC)
set_propagated_clock [all_clocks]

# Pins are found from their cell, since the flat names hold brackets that a
# pattern would take for wildcards.
proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

set memories [get_cells -hierarchical -filter "is_memory == 1" *]

# Hold repair names its buffers hold<number>, which is how they are told
# from the timing repair's buffers on the same paths.
proc hold_buffers {pin} {
  set found {}
  set current $pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [$driver instance]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq "" || ![get_property $library_cell is_buffer]} break
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    }
    set current [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $found
}

# worst hold slack at each memory's inputs and over all of them, and the
# hold buffers ahead of them
proc read_hold {memories} {
  set count 0
  set worst ""
  set negative 0
  set buffers 0
  set buffered 0
  foreach memory $memories {
    set memory_worst ""
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
      if {[get_name $pin] eq "clk"} continue
      incr count
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no hold slack at [get_full_name $pin]"
      }
      if {$slack < 0} {
        incr negative
      }
      if {$memory_worst eq "" || $slack < $memory_worst} {
        set memory_worst $slack
        set memory_pin $pin
      }
      set chain [hold_buffers $pin]
      if {[llength $chain]} {
        incr buffers [llength $chain]
        incr buffered
        puts "hold buffers [join $chain ,] at [get_full_name $pin] slack [format %.1f $slack]"
      }
    }
    if {$memory_worst eq ""} {
      error "[get_full_name $memory] has no timed input"
    }
    puts "memory hold [get_full_name $memory] [format %.1f $memory_worst] [get_name $memory_pin]"
    if {$worst eq "" || $memory_worst < $worst} {
      set worst $memory_worst
      set worst_pin $memory_pin
    }
  }
  report_checks -path_delay min -to $worst_pin -digits 3 -fields {slew capacitance fanout}

  # clock arrivals at both ends of the worst path
  set current $worst_pin
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [$driver instance]
    if {[dict exists $::registers [get_full_name $cell]]} {
      puts "launch clock at [get_full_name $cell]/CLK"
      report_arrival -digits 3 [pin_of $cell CLK]
      break
    }
    set current [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $current] != 1} break
  }
  puts "capture clock at [get_full_name [$worst_pin instance]]/clk"
  report_arrival -digits 3 [pin_of [$worst_pin instance] clk]
  puts "hold buffers at memory inputs $buffers on $buffered pins"
  puts "memory input hold [format %.1f $worst] pins $count negative $negative worst [get_full_name $worst_pin]"
}

# registers that reach a memory input through buffers and inverters only
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc collar {memory} {
  global registers
  set found {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} continue
    set current $pin
    while 1 {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [$driver instance]
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} {
        dict set found $name $cell
        break
      }
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      if {$library_cell eq ""
          || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} break
      set current [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  dict values $found
}

# midway between early and late rising arrival of clk
proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

proc read_leads {memories} {
  set count 0
  foreach memory $memories {
    set name [get_full_name $memory]
    set collar_registers [collar $memory]
    if {![llength $collar_registers]} {
      error "$name: no collar registers found"
    }
    set sum 0.0
    foreach register $collar_registers {
      set sum [expr {$sum + [arrival [pin_of $register CLK]]}]
    }
    set lead [expr {$sum / [llength $collar_registers] - [arrival [pin_of $memory clk]]}]
    puts "lead $name registers [llength $collar_registers] [format %.1f $lead]"
    incr count
  }
  puts "leads read $count"
}

if {$reading eq "hold"} {
  read_hold $memories
} else {
  read_leads $memories
}
