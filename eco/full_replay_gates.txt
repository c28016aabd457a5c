# FULL_REPLAY on release 1.3: instance pin net ("-" leaves the pin open)

# CONTROL address decode (word 6)
spare_g31_nor0 A _019001_
spare_g31_nor0 B _019007_
spare_g31_nor0 Y eco_addr_low_zero
spare_g31_nor1 A _000182_
spare_g31_nor1 B _000183_
spare_g31_nor1 Y eco_addr_mid_ones
spare_g31_nand0 A eco_addr_low_zero
spare_g31_nand0 B eco_addr_mid_ones
spare_g31_nand0 Y eco_control_addr_n
spare_g31_inv0 A eco_control_addr_n
spare_g31_inv0 Y eco_control_addr

# crs_apb: word 6 passed to the core
_052146_ Y -
spare_g31_oai21 A1 _021347_
spare_g31_oai21 A2 eco_control_addr
spare_g31_oai21 B _021296_
spare_g31_oai21 Y eco_core_word_n
spare_g31_inv1 A eco_core_word_n
spare_g31_inv1 Y _021348_

# crs_regs: no read error at word 6
spare_g31_nand1 A _000181_
spare_g31_nand1 B _000184_
spare_g31_nand1 Y eco_addr_low_any
_058596_ A3 eco_addr_low_any

# crs_regs: CONTROL write and reset
spare_g31_oai22 A1 _019786_
spare_g31_oai22 A2 _019786_
spare_g31_oai22 B1 net15035
spare_g31_oai22 B2 net15035
spare_g31_oai22 Y eco_write_access_n
spare_g31_aoi21 A1 eco_write_access_n
spare_g31_aoi21 A2 eco_write_access_n
spare_g31_aoi21 B eco_control_addr_n
spare_g31_aoi21 Y eco_control_write
spare_g03_inv0 A eco_control_write
spare_g03_inv0 Y eco_control_write_n
spare_g31_aoi22 A1 eco_control_write
spare_g31_aoi22 A2 net15033
spare_g31_aoi22 B1 eco_control_write_n
spare_g31_aoi22 B2 spare_g31_flop0_scan
spare_g31_aoi22 Y eco_control_next
spare_g03_inv1 A eco_control_next
spare_g03_inv1 Y eco_control_next_n
spare_g03_nor0 A net13503
spare_g03_nor0 B eco_control_next_n
spare_g03_nor0 Y eco_control_d
spare_g31_flop0 D eco_control_d

# crs_regs: CONTROL read-back on bit 0
_056241_ Y -
spare_g03_oai21 A1 eco_control_addr_n
spare_g03_oai21 A2 spare_g31_flop0_scan
spare_g03_oai21 B _025394_
spare_g03_oai21 Y _025395_

# crs_scoreboard: fill_replay = fill_differs | full_replay
_051808_ Y -
spare_g11_nand0 A _021014_
spare_g11_nand0 B spare_g31_flop0_scan
spare_g11_nand0 Y _021015_
