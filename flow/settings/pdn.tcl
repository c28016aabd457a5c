# Power grid: widths and pitches in um

set rail_width 0.018

# logic straps
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
# M7 and M8 at twice the density of M9. At 21.6 um the M6 and M7 runs to the
# next via stack took 20 mV of drop over the macro rows.
set m7_width 0.544
set m7_pitch 10.8

# top mesh and block supply pins
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 21.6

# memory straps across each macro, onto its M4 supply pins
set memory_m5_width 0.12
set memory_m5_pitch 2.4

# The extraction rules' values; the platform leaves M8 and M9 without
# resistance, which stops drop analysis.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
