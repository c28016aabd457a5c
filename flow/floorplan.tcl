# Floorplan: outline, macro rows, pins and taps

source flow/load.tcl
source flow/settings/floorplan.tcl

load_kit
read_verilog $build_dir/synth/kembs_crs.v
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# outline
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by master, in name order (bank 0 first)
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [instances_of fakeram_256x64]
set descriptors [instances_of fakeram7_128x64]
set segments [instances_of fakeram7_256x32]

proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $segments 0]] segment_width
lassign [master_size [lindex $descriptors 0]] descriptor_width descriptor_height
set pair_pitch [expr {2 * $bank_width + $channel_width + $back_gap}]
# place_macro puts the pins on the M4 tracks by moving a macro up to half a
# track pitch, so the north row starts one pitch lower to stay inside the core.
set north_y [expr {$core_top - $bank_height - 0.048}]

# Each channel column holds four consecutive banks, a facing pair in the north
# row over a facing pair in the south row, so both words of a read come from
# one column or its neighbour. West macros are mirrored so that their pins on
# the west edge face the channel.
for {set column 0} {$column < 4} {incr column} {
  set west_x [expr {$core_left + $west_column + $column * $pair_pitch}]
  set east_x [expr {$west_x + $bank_width + $channel_width}]
  place_macro -macro_name [lindex $banks [expr {4 * $column}]] -location [list $west_x $north_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {4 * $column + 1}]] -location [list $east_x $north_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr {4 * $column + 2}]] -location [list $west_x $core_bottom] -orientation MY
  place_macro -macro_name [lindex $banks [expr {4 * $column + 3}]] -location [list $east_x $core_bottom] -orientation R0
}

# segment pair at the east end of the north row
set segment_x [expr {$core_left + $west_column + 4 * $pair_pitch}]
place_macro -macro_name [lindex $segments 0] -location [list $segment_x $north_y] -orientation MY
place_macro -macro_name [lindex $segments 1] -location [list [expr {$segment_x + $segment_width + $channel_width}] $north_y] -orientation R0

# Descriptor halves stacked at the east end of the south row. Both face west
# into a channel of their own, next to the back of the last bank pair. The
# upper one's lowest pin is 0.048 um above its edge, which the router cannot
# reach when the two abut, so a gap is kept between them.
set descriptor_x [expr {$core_left + $west_column + 4 * $pair_pitch - $back_gap + $channel_width}]
place_macro -macro_name [lindex $descriptors 0] -location [list $descriptor_x $core_bottom] -orientation R0
place_macro -macro_name [lindex $descriptors 1] -location [list $descriptor_x [expr {$core_bottom + $descriptor_height + $descriptor_gap}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Macro read data must reach the test-mode bypass before any other cell, or
# that cell is out of reach of scan. The read nets and the bypass cells are
# kept from here on, so that no repair buffers the nets or rebuilds the cells
# with the logic behind them.
set read_nets 0
set bypass_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    $net setDoNotTouch 1
    incr read_nets
    foreach reader [$net getITerms] {
      set cell [$reader getInst]
      if {$cell ne $inst} {
        $cell setDoNotTouch 1
        lappend bypass_cells [$cell getName]
      }
    }
  }
}
if {$read_nets == 0} {
  error "no macro read nets found to keep"
}
puts "macro read nets kept: $read_nets, bypass cells kept: [llength [lsort -unique $bypass_cells]]"

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pins by interface
set die_left [expr {$core_left - $core_margin}]
set clock_x [expr {$core_left + $west_column + 2 * $pair_pitch + $bank_width + $channel_width / 2}]
set test_x [expr {$core_left + $west_column + 3 * $pair_pitch + $bank_width}]
set_io_pin_constraint -pin_names {draw_* pp_*} -region left:*
set_io_pin_constraint -pin_names {af_*} -region right:*
set_io_pin_constraint -pin_names {apb_*} -region bottom:[expr {$die_left + 1}]-[expr {$core_left + $west_column - 1}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]
set_io_pin_constraint -pin_names {test_*} -region bottom:[expr {$test_x + 1}]-[expr {$test_x + $channel_width - 1}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/floorplan/kembs_crs.odb
write_def $build_dir/floorplan/kembs_crs.def
