# Floorplan: outline, macro rows and pins

# Core of 5,200 sites by 520 rows (280.8 x 140.4 um), 2:1
set core_sites 5200
set core_rows 520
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
