# Scan enable tree in capture mode at one corner, on a routed netlist and its extraction

source flow/settings/common.tcl

set corner $::env(SCAN_ENABLE_CORNER)
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_verilog $::env(SCAN_ENABLE_NETLIST)
link_design $design
read_spef $::env(SCAN_ENABLE_SPEF)

# The constraints find their parts through info script, which read_sdc
# leaves unset in this timer, so they are sourced.
set ::clock_tree_built 1
source $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]

set port [get_ports test_scan_en]
set registers {}
set enable_pins {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] eq "SE"} {
      dict set enable_pins [get_full_name $pin] 1
    }
  }
}
# The clock gates' test enables are on the same tree; each has a setup and
# hold check against the clock at its gate.
set gates 0
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  dict set enable_pins [get_full_name [get_pins -of_objects $cell -filter "name == SE"]] 1
  incr gates
}
puts "enable pins [dict size $enable_pins], $gates of them on clock gates"

# The crossing exceptions cut hold from clk to apb_pclk, and the port is
# timed against clk, so the apb_pclk flops' enable pins have setup only.
set setup_only {}
foreach cell [all_registers -clock [get_clocks apb_pclk] -cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] eq "SE"} {
      dict set setup_only [get_full_name $pin] 1
    }
  }
}
puts "apb_pclk enable pins [dict size $setup_only]"

# every endpoint that the port reaches, one path each
proc paths_from {port kind} {
  find_timing_paths -from $port -path_delay $kind -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint
}

foreach kind {max min} {
  set timed 0
  set ends 0
  set worst ""
  set latest ""
  set earliest ""
  foreach path [paths_from $port $kind] {
    incr ends
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
    if {![dict exists $enable_pins $pin]} continue
    if {$kind eq "min" && [dict exists $setup_only $pin]} {
      error "hold timed at $pin, which the crossing exceptions should cut"
    }
    incr timed
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$latest eq "" || $delay > $latest} {
      set latest $delay
    }
    if {$earliest eq "" || $delay < $earliest} {
      set earliest $delay
    }
  }
  if {$ends == 0} {
    puts "paths $kind none"
    continue
  }
  if {$latest eq ""} {
    set latest 0
    set earliest 0
  }
  puts [format "paths %s ends %d enable_pins %d worst_slack %.2f at %s tree_delay %.2f to %.2f" \
    $kind $ends $timed $worst $worst_pin $earliest $latest]
}

# slew on every pin of the tree, from the port through buffers, inverters and
# gates to the register and memory pins
proc slew_of {pin} {
  sta::redirect_string_begin
  report_slews $pin
  set text [sta::redirect_string_end]
  set worst 0
  foreach value [regexp -all -inline {[-0-9.]+(?=\s|$)} [regsub {^\S+} [string trim $text] ""]] {
    if {$value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set worst_slew 0
set worst_slew_pin none
set pins 0
set nets [list [get_nets test_scan_en]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    set slew [slew_of $pin]
    incr pins
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $registers [get_full_name $cell]]} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set load_net [get_nets -quiet -of_objects $output]
      if {$load_net ne ""} {
        lappend nets $load_net
      }
    }
  }
}
puts [format "slew pins %d worst %.2f at %s" $pins $worst_slew $worst_slew_pin]
puts "scan enable read $corner"
