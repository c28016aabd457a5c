# Global and detailed routing

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Timing repair on global routes, and hold on the extracted routes after the
# lead ECO. Hold repair keeps nothing in hand beyond this margin, which covers
# the sign-off's reading of the same layout (0.4 ps lower on the last one).
set setup_margin 0
set hold_margin 8
set max_utilization 80

set detail_route_iterations 64

# Fill after routing takes filler cells only, since decaps beside routed
# wires can break spacing. Each threshold flavour has its own.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
