# Global and detailed routing

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# timing repair on global routes
set setup_margin 0
set hold_margin 5
set max_utilization 80

set detail_route_iterations 64

# Fill after routing takes filler cells only, since decaps beside routed
# wires can break spacing. Each threshold flavour has its own.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
