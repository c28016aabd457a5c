# Floorplan: outline, macro rows and pins

# Core of 5,340 sites by 534 rows (288.36 x 144.18 um), 2:1, sized at RTL
# freeze for 56% utilization of the routed design
set core_sites 5340
set core_rows 534
set core_margin 1.08

# macro rows
set channel_width 12.0
set back_gap 2.0
set west_column 24.0
set macro_halo 1.0
set descriptor_gap 2.16

# pins: horizontal layers on the west and east edges, vertical on the south
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25
