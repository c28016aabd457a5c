# Memory clock leads at SS on a routed netlist and its extraction

source flow/settings/common.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(LEADS_NETLIST)
link_design $design
read_spef $::env(LEADS_SPEF)

# The constraints are sourced rather than read, because they find their parts
# through info script, which this timer's read_sdc leaves unset.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# registers that reach a memory input through buffers and inverters only
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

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

set count 0
foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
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
