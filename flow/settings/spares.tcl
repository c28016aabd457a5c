# Spare cells for metal-only changes

set spare_prefix spare

# One group: two scan flops of the registers' own kind, the gates that a
# decode or enable fix takes, two buffer strengths, and a tie cell that
# holds every input low.
set spare_group_cells {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Grid pitch in um, largest allowed, by zone. The control zone is the west
# column and the band over the first three bank columns (intakes, side
# table, scoreboard and retire, APB and registers); the rest of the band and
# the east column hold the expansion and output. Each macro channel gets one
# group at its middle.
set spare_control_pitch {28 22}
set spare_wide_pitch {46 31}
set spare_control_columns 3

# rows searched on either side of a grid point, in um
set spare_search_height 6
