# Options of laypnr's commands that OpenROAD lacks, sourced by the layout scripts

# Hold repair otherwise also pads ends that already meet the margin, for as
# long as the rows have room. On this block that put about 1,900 buffers on
# ends with 15 to 30 ps to spare at FF, most of them at the macro inputs.
set hold_repair_options {-hold_missed_only}

# On the routed database every placed cell stays where it is.
set eco_hold_repair_options {-hold_missed_only -skip_cell_moves}
