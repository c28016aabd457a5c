# Clock tree and the repair behind it

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_sink_slew 60
set clock_wire_layer M5

# Memory clocks 60 to 80 ps ahead of their collar registers at SS. The leads
# are set on placement estimates and fall by up to 12 ps on the extracted
# wires, so the aim sits above the middle of the window.
set macro_lead 76
set memory_lead_tolerance 3
# Aim on the global routes. Since the M7 and M8 straps were doubled, the
# extraction has put the leads 2 to 16 ps below the global-route estimate
# (8 on average, most on the north row), so the aim sits 8 ps above the
# middle of the window, with a closer tolerance.
set macro_lead_routed 78
set memory_lead_tolerance_routed 2
# Window of the extracted leads after detailed routing, 2 ps inside the
# specification's so that another extraction of the same wires has room.
# A lead outside it is trimmed towards the middle by a metal ECO.
set memory_lead_window {62 78}
set memory_lead_eco_rounds 3
set memory_driver_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
# A lead that no size of its pin buffer mends gets a new SLVT buffer at the
# pin, on the pin's net or on the input net of one of the two buffers above
# it. Hung on the tree's root net, such buffers came out 24 to 33 ps off
# their estimate and slowed every other memory.
set memory_lead_buffer_flavor ASAP7_75t_SL
set memory_lead_tap_levels 2
# one of these may delay the register branch, fastest first
set clock_delay_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# first size of the buffers at the memory clock pins, before the trim
set memory_pin_buffer BUFx4_ASAP7_75t_SL

set setup_margin 0
set hold_margin 10
set max_utilization 80
