# Scan capture for the port timing models, with no driving cell on the clock ports

set clk_period 10000
set scan_clocks 1
source [file join [file dirname [info script]] clocks.sdc]

set_case_analysis 1 [get_ports test_mode]

set driven_inputs [all_inputs -no_clocks]
source [file join [file dirname [info script]] ports.sdc]

# The model writer leaves out these crossing bounds, so scan enable and rst_n
# get same-edge checks on apb_pclk as well as on clk, which are stricter than
# the bounds.
source [file join [file dirname [info script]] exceptions.sdc]
