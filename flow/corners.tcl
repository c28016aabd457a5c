# Slow and fast corners for the stages after the clock tree

source flow/settings/common.tcl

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

# Lead of each memory clock over its collar registers, in ps.
proc memory_leads {memories corner} {
  set leads {}
  foreach memory $memories {
    set sum 0.0
    set registers [collar_registers $memory]
    foreach register $registers {
      set sum [expr {$sum + [clock_arrival [get_pins $register/CLK] $corner]}]
    }
    dict set leads $memory [expr {$sum / [llength $registers] - [clock_arrival [get_pins $memory/clk] $corner]}]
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
