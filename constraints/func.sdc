# Functional mode

set clk_period 1111
set scan_clocks 0
set driven_inputs [all_inputs]
source [file join [file dirname [info script]] clocks.sdc]

# Functional mode has the test inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

# The collar select register is held at functional, so the collar multiplexers
# pass only the units' requests. The flop keeps the select at 0 and drives it
# inverted from QN.
set collar_select [get_pins -of_objects [get_cells {mbist.select_q*}] -filter "direction == output"]
set_case_analysis 1 $collar_select

source [file join [file dirname [info script]] ports.sdc]

# The scan path from the last apb_pclk flop through the lockup latch into the
# clk domain carries data only in shift. It keeps the crossing bound below,
# since a full false path would leave a crossing unbounded.
source [file join [file dirname [info script]] exceptions.sdc]
