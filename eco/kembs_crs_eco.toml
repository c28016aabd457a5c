# Sign-off of release 1.4: release 1.3's layout with the FULL_REPLAY change
# made in metal on its spare cells (eco/README.rst)
include = "signoff/kembs_crs.limits.toml"
name = "kembs_crs_eco"
design = "build/eco/source/design.json"
patience = 3

[files]
synth = "build/eco/resynth/synth/kembs_crs.v"
def = "build/eco/final/kembs_crs.def"
gds = "build/eco/final/kembs_crs.gds"

# Only wires may differ from release 1.3: every cell, the fill too, stays as
# and where it was, and so do the pins, ports, outline and clock tree.
[frozen]
start = "build/final/kembs_crs.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the change is made in metal on the spare cells of release 1.3"

# the plan of the change: 53 pin connections on 16 spare cells and 4 cells
# of the register block and scoreboard, 34 nets (eco/full_replay_gates.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 34

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# scan is stitched after placement
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the apb_pclk flops and the first clk flop of scan chain 0"

[[allow]]
what = "unread_input"
names = ["draw_data[127]", "draw_data[126]", "draw_data[125]", "draw_data[124]", "draw_data[123]", "draw_data[122]", "draw_data[121]", "draw_data[120]", "draw_data[119]", "draw_data[118]", "draw_data[117]", "draw_data[116]", "draw_data[115]", "draw_data[114]", "draw_data[113]", "draw_data[112]", "draw_data[111]", "draw_data[110]", "draw_data[109]", "draw_data[108]", "draw_data[107]", "draw_data[106]", "draw_data[105]", "draw_data[104]", "draw_data[103]", "draw_data[102]", "draw_data[101]", "draw_data[100]", "draw_data[99]"]
reason = "descriptor bits 127 to 99 are reserved and ignored (Kembs-CRS interface, draw descriptor)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[1]", "apb_paddr[0]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]", "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]", "apb_pwdata[23]", "apb_pwdata[22]", "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]", "apb_pwdata[18]", "apb_pwdata[17]", "apb_pwdata[16]", "apb_pwdata[15]", "apb_pwdata[14]", "apb_pwdata[13]", "apb_pwdata[12]", "apb_pwdata[11]", "apb_pwdata[10]", "apb_pwdata[9]", "apb_pwdata[8]", "apb_pwdata[7]", "apb_pwdata[6]", "apb_pwdata[5]", "apb_pwdata[4]"]
reason = "the only writable fields are BIST bit 0, ERROR bits 3 to 0 and CONTROL bit 0"

# The spare cells that the FULL_REPLAY change left unused need no entry, as
# in the release 1.3 configuration. The sixteen that it uses are ordinary
# logic now, and the flop spare_g31_flop0 holds CONTROL bit 0.

# crossings between apb_pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb.req", "regs.ack"]
reason = "APB request toggle into clk and its acknowledge back into apb_pclk, each through a crs_sync"

[[crossing]]
scheme = "qualified"
from = ["apb.wdata_q", "apb.write_q", "apb.word_q"]
reason = "write data, direction and register address are held from the request until the acknowledge returns, and read in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.ack_error", "regs.ack_rdata"]
reason = "read data and error are held from the acknowledge until the next request, and read in apb_pclk only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["apb.core_reset_sync.meta", "apb.core_reset_sync.stable"]
modes = ["func", "bist"]
reason = "the core reset enters the APB domain through its own reset synchronizer, asserted at once and released on apb_pclk"

[[crossing]]
scheme = "reset"
from = ["core_reset.stable"]
modes = ["func", "bist"]
reason = "core reset synchronizer output"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so in capture rst_n reaches the APB flops directly; the tester holds it inactive"

[[crossing]]
scheme = "other"
from = ["core_reset.stable"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, whose stages are outside the chains, so nothing that a capture observes passes this path"

# hand-off views of the ECO layout, kept in views/eco by make eco-views-commit
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/eco/views/*.lib"

# faults for the own checks of the ECO layout, each planted in a copy
[[fault]]
name = "eco_flop_off_scan"
build = "python3 tests/faults/tie_pin.py build/eco/final/kembs_crs.v spare_g31_flop0 SE 0 --out build/eco/final/kembs_crs.v"
command = "make eco-scan-shift THREADS=1"
says = "scan shift FAIL: chain 0"
needs = ["build/eco/final/kembs_crs.v"]

[[fault]]
name = "eco_flop_unchained"
build = "python3 tests/faults/damage_def.py build/eco/final/kembs_crs.def --unchain spare_g31_flop0"
command = "python3 scripts/check_floorplan.py build/eco/final/kembs_crs.def --eco eco/full_replay_gates.txt"
says = "spare flop spare_g31_flop0 is on no chain"
needs = ["build/eco/final/kembs_crs.def"]
