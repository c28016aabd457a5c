# Scan shift for the port timing models, with no driving cell on the clock ports

set clk_period 10000
set scan_clocks 1
source [file join [file dirname [info script]] clocks.sdc]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

set driven_inputs [all_inputs -no_clocks]
source [file join [file dirname [info script]] ports.sdc]
