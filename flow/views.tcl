# Hand-off views of the final database, one session for each view

source flow/settings/common.tcl

# VIEW is a corner (SS, TT or FF) for its timing model, or abstract for the
# LEF and the functional constraints, which are written at SS.
set view $::env(VIEW)
set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
if {$view eq "abstract"} {
  set corner SS
} elseif {$view in {SS TT FF}} {
  set corner $view
} else {
  error "views: VIEW is $view, not SS, TT, FF or abstract"
}

# One corner a session, since a model written with other corners loaded takes
# some of their figures (the FF model took the SS minimum periods). The
# memories have a single view for every corner.
set libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach lib $libs {
  if {![file exists $lib]} {
    error "views: no $corner library $lib"
  }
}

# kit, database and parasitics
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $source_dir/kembs_crs.odb
source $platform_dir/setRC.tcl
read_spef -corner $corner $source_dir/kembs_crs.spef
set ::clock_tree_built 1

# abstract and functional constraints, or the port timing model
if {$view eq "abstract"} {
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  write_sdc $views_dir/kembs_crs_func.sdc.tmp
  set written [open $views_dir/kembs_crs_func.sdc.tmp]
  set text [read $written]
  close $written
  set sdc [open $views_dir/kembs_crs_func.sdc w]
  puts $sdc "# Functional mode of kembs_crs, written by write_sdc from constraints/func.sdc on the routed"
  puts $sdc "# database with extracted parasitics and propagated clocks. The port budgets' reference pins"
  puts $sdc "# were picked at SS."
  puts -nonewline $sdc $text
  close $sdc
  file delete $views_dir/kembs_crs_func.sdc.tmp

  write_abstract_lef -bloat_occupied_layers $views_dir/kembs_crs.lef
  set die [[ord::get_db_block] getDieArea]
  puts "die [ord::dbu_to_microns [$die dx]] by [ord::dbu_to_microns [$die dy]] um"
} else {
  read_sdc constraints/views.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $corner -library_name kembs_crs_$corner -cell_name kembs_crs $views_dir/kembs_crs_$corner.lib
}
