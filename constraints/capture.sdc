# Scan capture mode: 10 ns clocks, scan enable low

set clk_period 10000
set scan_clocks 1
set driven_inputs [all_inputs]
source [file join [file dirname [info script]] clocks.sdc]

# Capture holds test mode high. Scan enable is left free, so that its
# buffer tree to every scan flop and the switch between shift and capture are
# timed against the 10 ns clocks with the test ports' budget.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Each capture pulses one clock domain only, so the crossings keep the
# functional bound rather than a same-edge relation.
source [file join [file dirname [info script]] exceptions.sdc]
