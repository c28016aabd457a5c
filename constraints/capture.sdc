# Scan capture mode: 10 ns clocks, scan enable low

set clk_period 10000
set scan_clocks 1
set driven_inputs [all_inputs]
source [file join [file dirname [info script]] clocks.sdc]

# Capture holds test mode high and scan enable low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Each capture pulses one clock domain only, so the crossings keep the
# functional bound rather than a same-edge relation.
source [file join [file dirname [info script]] exceptions.sdc]
