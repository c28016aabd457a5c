# Trial of laypnr's functional ECO (update_layout) for the FULL_REPLAY change:
# release 1.3's final database takes on the netlist that the gate table gives
# (scripts/eco_netlist.py). The dont_touch of the table's cells and of their
# nets is lifted first, since update_layout refuses both under it.

source flow/corners.tcl
source flow/settings/route.tcl

load_corners final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set file [open $::env(ECO_TABLE)]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    set inst [$block findInst [lindex $line 0]]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
close $file

puts "cells before: [llength [$block getInsts]]"
update_layout -skip_repair $::env(ECO_NETLIST)
puts "cells after: [llength [$block getInsts]]"
write_def $::env(ECO_TRIAL_DIR)/kembs_crs.def
