# Sign-off of the flat block; the limits come from the specification's locked file
include = "signoff/kembs_crs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/kembs_crs.v"
def = "build/final/kembs_crs.def"
gds = "build/final/kembs_crs.gds"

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
reason = "the only writable fields are BIST bit 0 and ERROR bits 3 to 0"

# The spare cells (instances spare_g*) need no entry here. Their outputs are
# left open and their inputs are on their groups' tie cells, so structure
# finds no undriven net, constant output or unread input in them, and an
# [[allow]] entry that names them fails as matching no finding. The spare
# flops reach nothing but the next scan input, so equiv and rtl, which
# compare with test_scan_en held low, see no output or register that they
# change. The floorplan check holds them to their plan.

# crossings between apb_pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb.req", "regs.ack", "apb.core_in_reset"]
reason = "APB request toggle into clk, its acknowledge back into apb_pclk, and the APB side's registered view of the core reset into clk, each through a crs_sync"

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
to = ["apb.core_reset_sync.meta", "apb.core_reset_sync.stable"]
modes = ["func", "bist"]
reason = "the core reset synchronizer output clears the APB side's own reset synchronizer, and reaches no other apb_pclk flop"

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

# hand-off views, kept in views/ by make views-commit
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# faults for our own checks, each planted in a copy of the project and its build
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_pin.py build/final/kembs_crs.v 'mask_store.banks[0].collar.wdata_n_q[10]' SE 0 --out build/final/kembs_crs.v"
command = "make scan-shift THREADS=1"
says = "scan shift FAIL"
needs = ["build/final/kembs_crs.v"]

[[fault]]
name = "macro_read_to_fail_flop"
build = "python3 tests/faults/tie_pin.py build/final/kembs_crs.v 'mask_store.banks[0].collar.fail' D 'net:mask_store.banks[0].collar.macro_rdata[63]' --out build/final/kembs_crs.v"
command = "make comparator-reach"
says = "mask_store.banks[0].collar.ram.sram.macro.rd_out[63] reaches"
needs = ["build/final/kembs_crs.v"]

[[fault]]
name = "collar_fail_flop_tied"
build = "python3 tests/faults/tie_pin.py build/final/kembs_crs.v 'mask_store.banks[5].collar.fail' D 0 --out build/final/kembs_crs.v"
command = "make memory-test-netlist BIST_JOBS=2"
says = "fail bits 00000, expected 00020"
needs = ["build/final/kembs_crs.v"]

[[fault]]
name = "draw_port_no_reset"
patch = "tests/faults/draw_port_no_reset.patch"
command = "make xcheck THREADS=1"
says = "control outputs unknown"

[[fault]]
name = "macro_flipped"
build = "python3 tests/faults/damage_def.py build/final/kembs_crs.def --flip 'mask_store.banks[0].collar.ram.sram.macro'"
command = "python3 scripts/check_floorplan.py build/final/kembs_crs.def"
says = "has orientation S, not R0 or MY"
needs = ["build/final/kembs_crs.def"]

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/damage_def.py build/final/kembs_crs.def --drop-group spare_g07_"
command = "python3 scripts/check_floorplan.py build/final/kembs_crs.def"
says = "40 spare groups, expected 41"
needs = ["build/final/kembs_crs.def"]

[[fault]]
name = "spare_flop_unchained"
build = "python3 tests/faults/damage_def.py build/final/kembs_crs.def --unchain spare_g07_flop0"
command = "python3 scripts/check_floorplan.py build/final/kembs_crs.def"
says = "spare flop spare_g07_flop0 is on no chain"
needs = ["build/final/kembs_crs.def"]

[[fault]]
name = "slvt_overuse"
build = "python3 tests/faults/damage_def.py build/final/kembs_crs.def --slvt 36"
command = "python3 scripts/vt_mix.py build/final/kembs_crs.def"
says = "FAIL SLVT share"
needs = ["build/final/kembs_crs.def"]

[[fault]]
name = "inverters_upsized"
build = "python3 tests/faults/damage_def.py build/final/kembs_crs.def --upsize INVx1_ASAP7_75t_R INVx11_ASAP7_75t_R"
command = "python3 scripts/utilization.py build/final/kembs_crs.def"
says = "FAIL utilization"
needs = ["build/final/kembs_crs.def"]

[[fault]]
name = "core_rows_cut"
build = "python3 tests/faults/damage_def.py build/final/kembs_crs.def --drop-rows 2"
command = "python3 scripts/utilization.py build/final/kembs_crs.def"
says = "FAIL core"
needs = ["build/final/kembs_crs.def"]

[[fault]]
name = "memory_lead_bypassed"
build = "python3 tests/faults/tie_pin.py build/final/kembs_crs.v 'mask_store.banks[0].collar.ram.sram.macro' clk 'mask_store.banks[0].collar.addr_q[0]/CLK' --out build/final/kembs_crs.v"
command = "make memory-leads THREADS=1"
says = "memory leads FAIL"
needs = ["build/final/kembs_crs.v", "build/final/kembs_crs.spef"]
release = true

[[fault]]
name = "scan_enable_held"
patch = "tests/faults/scan_enable_held.patch"
command = "make scan-enable THREADS=2"
says = "scan enable untimed"
needs = ["build/final/kembs_crs.v", "build/final/kembs_crs.spef"]

[[fault]]
name = "strip_winding"
patch = "tests/faults/strip_winding.patch"
command = "make model-compare"
says = "model-compare FAIL"
