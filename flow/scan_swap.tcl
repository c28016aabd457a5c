# Scan flop swap: DFFHQN to SDFH of the same size and threshold

source flow/load.tcl

load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet test_scan_en]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# SDFH has QN only, like DFFHQN, so the data keeps its polarity. Until the
# chains are stitched after placement each scan input reads its own flop.
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SI] connect $output
  }
  incr swapped
}
puts "scan swap: $swapped flops"

# Clock gates from synthesis come with their test enable on a tie cell. Join
# each to test_scan_en, so that the gates pass the clock while the chains
# shift, and remove the tie cells that drive nothing else.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net ne "NULL" && $tie_net ne $scan_enable} {
    $test_enable disconnect
    if {[lsearch -exact $tie_nets $tie_net] < 0} {
      lappend tie_nets $tie_net
    }
  }
  $test_enable connect $scan_enable
  incr gates
}
set ties 0
foreach net $tie_nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
      incr ties
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $gates clock gates on test_scan_en, $ties tie cells removed"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $left flops without scan, the reset synchronizers' own"

global_connect
write_db $build_dir/swap/kembs_crs.odb
write_def $build_dir/swap/kembs_crs.def
