# Global and detailed routing

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Timing repair on global routes, and hold on the extracted routes after the
# lead ECO. Hold repair keeps nothing in hand beyond this margin. Sign-off has
# read hold up to 3 ps below the flow at the macro inputs, whose clock runs
# over the memory branch's long wires, so the margin covers that difference
# and leaves the block about 7 ps at sign-off (runs/hold_to_margin).
set setup_margin 0
set hold_margin 11
set max_utilization 80

set detail_route_iterations 64

# Fill after routing takes filler cells only, since decaps beside routed
# wires can break spacing. Each threshold flavour has its own.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
