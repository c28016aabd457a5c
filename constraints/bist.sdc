# Memory test mode: functional clocks with the collar select free

set clk_period 1111
set scan_clocks 0
set driven_inputs [all_inputs]
source [file join [file dirname [info script]] clocks.sdc]

# The memory test runs with the test inputs low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]

source [file join [file dirname [info script]] ports.sdc]

# The scan path from the last apb_pclk flop through the lockup latch into the
# clk domain carries data only in shift. It keeps the crossing bound below,
# since a full false path would leave a crossing unbounded.
source [file join [file dirname [info script]] exceptions.sdc]
