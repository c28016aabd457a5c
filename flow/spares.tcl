# Spare cell groups on a grid over the logic, fixed before global placement

source flow/load.tcl
source flow/settings/spares.tcl

load_stage swap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# macro rows, as placed by the floorplan
set south_row {}
set north_row {}
set south_banks {}
set band_bottom $core_bottom
set band_top $core_top
set macro_west $core_right
set macro_east $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set macro_west [expr {min($macro_west, [$box xMin])}]
  set macro_east [expr {max($macro_east, [$box xMax])}]
  set bank [expr {[[$inst getMaster] getName] eq "fakeram_256x64"}]
  if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
    lappend south_row $item
    if {$bank} {
      lappend south_banks $item
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
  } else {
    lappend north_row $item
    if {$bank} {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
if {[llength $south_banks] < 2 * $spare_control_columns} {
  error "spares: [llength $south_banks] banks in the south row"
}

# The control zone ends at the east edge of the last bank of its columns.
set south_banks [lsort -integer -index 0 $south_banks]
set control_east [lindex $south_banks [expr {2 * $spare_control_columns - 1}] 2]

# Grid points of a zone: the fewest columns and rows that keep the pitch,
# each point in the middle of its cell.
proc zone_points {left bottom right top pitch} {
  global dbu
  lassign $pitch pitch_x pitch_y
  set columns [expr {max(1, int(ceil(($right - $left) / double($pitch_x * $dbu))))}]
  set rows [expr {max(1, int(ceil(($top - $bottom) / double($pitch_y * $dbu))))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list \
        [expr {round($left + ($column + 0.5) * ($right - $left) / double($columns))}] \
        [expr {round($bottom + ($row + 0.5) * ($top - $bottom) / double($rows))}]]
    }
  }
  return $points
}

# channels between facing macros, wider than the backs between pairs
proc channels {row bottom top} {
  global dbu
  set found {}
  set row [lsort -integer -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 2]
    set east [lindex $row $index 0]
    if {$east - $west > 4 * $dbu} {
      lappend found [list [expr {($west + $east) / 2}] [expr {($bottom + $top) / 2}]]
    }
  }
  return $found
}

set zones [list \
  west_south [zone_points $core_left $core_bottom $macro_west $band_bottom $spare_control_pitch] \
  control [zone_points $core_left $band_bottom $control_east $band_top $spare_control_pitch] \
  west_north [zone_points $core_left $band_top $macro_west $core_top $spare_control_pitch] \
  band_east [zone_points $control_east $band_bottom $macro_east $band_top $spare_wide_pitch] \
  east [zone_points $macro_east $core_bottom $core_right $core_top $spare_wide_pitch] \
  south_channels [channels $south_row $core_bottom $band_bottom] \
  north_channels [channels $north_row $band_top $core_top]]

# occupied stretches of each row: taps, macros with their halo rows cut,
# and hard blockages
set occupied [dict create]
proc occupy {x_min y_min x_max y_max} {
  global occupied row_height
  for {set y [expr {$y_min - ($y_min % $row_height)}]} {$y < $y_max} {incr y $row_height} {
    dict lappend occupied $y [list $x_min $x_max]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free place of a given width nearest a point: the run of sites in a row
# that needs the least move, across and along the rows.
proc free_place {x y width} {
  global rows occupied spare_search_height dbu
  set best {}
  set best_cost {}
  set reach [expr {$spare_search_height * $dbu}]
  foreach row $rows {
    lassign $row row_y row_left row_right site orient
    if {abs($row_y - $y) > $reach} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
    set start $row_left
    foreach stretch [concat $taken [list [list $row_right $row_right]]] {
      lassign $stretch taken_left taken_right
      set end [expr {min($taken_left, $row_right)}]
      if {$end - $start >= $width} {
        set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set left [expr {$row_left + int(ceil(($left - $row_left) / double($site))) * $site}]
        if {$left + $width <= $end} {
          set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $left $row_y $orient]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $taken_right)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free place near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  return $best
}

# group contents, tie cell in the middle
set members {}
set half [expr {[llength $spare_group_cells] / 4}]
set index 0
foreach {role master} $spare_group_cells {
  if {$index == $half} {
    lappend members tie $spare_tie_cell
  }
  lappend members $role $master
  incr index
}
set group_width 0
foreach {role master} $members {
  incr group_width [[$db findMaster $master] getWidth]
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [$block findNet test_scan_en]
set group 0
set cells 0
foreach {zone points} $zones {
  foreach point $points {
    lassign $point x y
    lassign [free_place $x $y $group_width] left row_y orient
    set name [format "%s_g%02d" $spare_prefix $group]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set at $left
    foreach {role master_name} $members {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus FIRM
      incr at [$master getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$role eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$pin in {SI QN}} {
          # Until the chains are stitched a spare flop's scan input reads
          # its own output, as the swapped flops' do.
          set scan_net [$block findNet ${name}_${role}_scan]
          if {$scan_net eq "NULL"} {
            set scan_net [odb::dbNet_create $block ${name}_${role}_scan]
          }
          $iterm connect $scan_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      # The tree builder stops at a dont_touch flop, so the spare flops
      # stay free and the checks hold them to their masters and places.
      if {![string match flop* $role]} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
    $tie_net setDoNotTouch 1
    occupy $left $row_y $at [expr {$row_y + $row_height}]
    puts [format "spare group %s %s at %.2f %.2f" $name $zone [expr {$left / double($dbu)}] [expr {$row_y / double($dbu)}]]
    incr group
  }
}
puts "spares: $group groups, $cells cells"

global_connect
write_db $build_dir/spares/kembs_crs.odb
write_def $build_dir/spares/kembs_crs.def
