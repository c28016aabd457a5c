# Kit and design files shared by every stage

set design kembs_crs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

# slow corner, LVT first
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach master $memory_masters {
  lappend slow_libs $lib_dir/$master.lib
}

set sdc_file constraints/flow.sdc
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# DFFHQx4 has no scan twin; the smallest fractional sizes crowd the pins.
# The clock gates' DC sizes (ICGx2p67DC to ICGx8DC) take 0.70 um2 each,
# against 0.32 for ICGx5, and the tree builder gave every gate ICGx8DC
# though a gate drives eight registers on average.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}
