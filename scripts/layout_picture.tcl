# Small PNG of a stage's DEF, drawn by OpenROAD
#   openroad -no_init -exit scripts/layout_picture.tcl  (DEF and PNG from the environment)

source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $memory_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Cells are too small to draw at this width, so the placement density is
# shown over the macros and pins; wires and the supply grid would hide it.
save_image -width 900 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
