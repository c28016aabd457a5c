# Setup slack at SS of the paths that the FULL_REPLAY change touches, on a
# final database and its extraction, read at one corner

source flow/corners.tcl

set stage $::env(SLACK_STAGE)
set spef $::env(SLACK_SPEF)
set fill_pin $::env(SLACK_FILL_PIN)

load_corners $stage
read_spef -corner SS $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "slack $label: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "slack %s: %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the replay flag at the window fill, through the gate that drives fill_differs
worst fill -corner SS -through [get_pins $fill_pin]

# retire selection: from the per-entry flags to the issue register and the
# retired flags, which the specification fixes at one cycle
set flags [get_cells -quiet {scoreboard.mismatch* scoreboard.can_skip* scoreboard.can_issue*}]
set selection [get_cells -quiet {scoreboard.issue_* scoreboard.retired* scoreboard.retire_groups*}]
worst retire -corner SS -from $flags -to $selection
worst design -corner SS

# the register's own paths: its next state, the read-back and the APB decode
worst control_d -corner SS -to [get_pins spare_g31_flop0/D]
worst read_back -corner SS -through [get_pins spare_g03_oai21/Y]
worst apb_decode -corner SS -through [get_pins spare_g31_inv1/Y]
