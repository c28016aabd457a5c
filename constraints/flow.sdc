# Implementation mode: functional clocks, test inputs free

# Synthesis and layout work on this one file. Leaving test_mode and
# test_scan_en free puts the scan and bypass paths under the 900 MHz clock,
# so repair covers them, and the sign-off modes then hold them by case.
set clk_period 1111
set scan_clocks 0
set driven_inputs [all_inputs]
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] exceptions.sdc]
