# Scan shift mode: both clocks at 10 ns and in phase

set clk_period 10000
set scan_clocks 1
set driven_inputs [all_inputs]
source [file join [file dirname [info script]] clocks.sdc]

# Shifting holds test mode and scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]

source [file join [file dirname [info script]] ports.sdc]
