# Functional mode for the port timing models, with no driving cell on the clock ports, which the model would add to every arc

set clk_period 1111
set scan_clocks 0
source [file join [file dirname [info script]] clocks.sdc]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set collar_select [get_pins -of_objects [get_cells {mbist.select_q*}] -filter "direction == output"]
set_case_analysis 1 $collar_select

# Port budgets are read from ports.sdc itself, with the board driver put on
# the data inputs only.
set ports_file [open [file join [file dirname [info script]] ports.sdc]]
set port_budgets [read $ports_file]
close $ports_file
set board_driver {-pin Y [all_inputs]}
if {[string first $board_driver $port_budgets] < 0} {
  error "views.sdc: ports.sdc no longer sets its driving cell on all_inputs"
}
eval [string map [list $board_driver {-pin Y [all_inputs -no_clocks]}] $port_budgets]

source [file join [file dirname [info script]] exceptions.sdc]
