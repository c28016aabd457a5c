# Crossings between clk and apb_pclk

# The APB request and acknowledge pass through two-flop synchronizers and the
# address and data they qualify are held, so each crossing is bounded to one
# core period and has no hold relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# The acknowledge, read data and the core reset going to the APB side are
# synchronized or held in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
