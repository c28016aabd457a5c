# Kit views and the previous stage's database

source flow/settings/common.tcl

proc load_kit {} {
  global tech_lef cell_lefs memory_masters platform_dir slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir sdc_file platform_dir dont_use_cells
  load_kit
  read_db $build_dir/$stage/kembs_crs.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}
