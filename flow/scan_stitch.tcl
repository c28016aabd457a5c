# Scan stitching by location, after global placement

set block [ord::get_db_block]
set chain_count 16

# clock source of a register: the port behind clock gates and buffers
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {weight x y payload} into count groups of equal weight by
# cutting across the longer side of their bounding box.
proc split_regions {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]]
  set low_count [expr {$count / 2}]
  set target [expr {double($total) * $low_count / $count}]
  set sum 0
  set cut 0
  foreach item $sorted {
    if {$sum + [lindex $item 0] / 2.0 > $target} break
    incr sum [lindex $item 0]
    incr cut
  }
  concat [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_regions [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

# scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "apb_pclk"} {
    lappend apb_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# The lockup latch exists only on the scan path, so it is made here, on the
# APB clock, and not in the RTL.
set lockup ""
if {[llength $apb_flops]} {
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup]
  [$lockup findITerm CLK] connect [[$block findBTerm apb_pclk] getNet]
}

# The APB flops enter the split as one item at their centre, so they all fall
# into one region and head its chain.
set items {}
foreach inst $core_flops {
  lappend items [list 1 {*}[location $inst] $inst]
}
if {[llength $apb_flops]} {
  set apb_x [expr {round([tcl::mathop::+ {*}[lmap inst $apb_flops {lindex [location $inst] 0}]] / double([llength $apb_flops]))}]
  set apb_y [expr {round([tcl::mathop::+ {*}[lmap inst $apb_flops {lindex [location $inst] 1}]] / double([llength $apb_flops]))}]
  lappend items [list [llength $apb_flops] $apb_x $apb_y apb]
}
set regions [split_regions $items $chain_count]

# order inside a region: rows of 5 um, serpentine
set dbu [$block getDbUnitsPerMicron]
set strip [expr {5 * $dbu}]
set chains {}
foreach region $regions {
  set rows [dict create]
  set head {}
  foreach item $region {
    if {[lindex $item 3] eq "apb"} {
      set head $apb_flops
      continue
    }
    dict lappend rows [expr {[lindex $item 2] / $strip}] $item
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap item $sorted {lindex $item 3}]
    set forward [expr {!$forward}]
  }
  lappend chains [list $head $order]
}

# A chain must not end on a flop that captures another clock domain, such as
# a synchronizer's first stage.
proc crosses_domains {inst} {
  set own [clock_root [[$inst findITerm CLK] getNet]]
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [clock_root [$clock getNet]] ne $own} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Global placement buffers the tied scan outputs. Once the chains drive the
# ports, these buffers and a tie cell that nothing else reads are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|TIE)} [[$driver getMaster] getName]]} return
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# stitch
set index 0
foreach chain $chains {
  lassign $chain head body
  set at [expr {[llength $body] - 1}]
  while {$at > 0 && [crosses_domains [lindex $body $at]]} {
    incr at -1
  }
  set body [concat [lreplace $body $at $at] [list [lindex $body $at]]]

  set scan_in [$block findBTerm "test_scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "test_scan_in_$index"]
    $scan_in connect $previous
  }
  foreach inst $head {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  if {[llength $head]} {
    lassign [location [lindex $head end]] lockup_x lockup_y
    $lockup setLocation $lockup_x $lockup_y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] disconnect
    [$lockup findITerm D] connect $previous
    [$lockup findITerm Q] disconnect
    set previous [odb::dbNet_create $block lockup_scan_out]
    [$lockup findITerm Q] connect $previous
  }
  foreach inst $body {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low.
  set scan_out [$block findBTerm "test_scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unloaded $tied
  puts "scan chain $index: [expr {[llength $head] + [llength $body]}] flops[expr {[llength $head] ? ", [llength $head] on apb_pclk ahead of the lockup latch" : ""}]"
  incr index
}
