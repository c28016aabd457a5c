# Functional mode for the port timing models, with no driving cell on the clock ports, which the model would add to every arc

set clk_period 1111
set scan_clocks 0
source [file join [file dirname [info script]] clocks.sdc]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set collar_select [get_pins -of_objects [get_cells {mbist.select_q*}] -filter "direction == output"]
set_case_analysis 1 $collar_select

# The clocks must exist before all_inputs can leave them out.
set driven_inputs [all_inputs -no_clocks]
source [file join [file dirname [info script]] ports.sdc]

source [file join [file dirname [info script]] exceptions.sdc]

# The model writer leaves out exceptions given with -to or -through, and
# ignores clock groups, so the crossing bounds above reach the session's own
# report only. The two port paths that cross clocks get these settings
# instead.
#
# With test_mode low, rst_n reaches the APB side only through the clk
# synchronizer, and the path from the port through the test bypass into the
# APB synchronizer cannot be sensitized. We disable that synchronizer's
# recovery and removal checks, which its own two stages make harmless.
set_disable_timing -from CLK -to RESETN [get_cells {apb.core_reset_sync.*} -filter "ref_name =~ DFF*"]

# test_scan_in[0] feeds only the SI pin of the first apb_pclk flop of chain
# 0, which test_scan_en low deselects. The cell's scan checks carry no
# condition on SE, so we cut the path from the port.
set_false_path -from [get_ports {test_scan_in[0]}]
