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

# outline fixed at RTL freeze: core 288.36 x 144.18 um for 56% utilization,
# die 290.52 x 146.34 um
[[goal]]
figure = "die_area_um2"
max = 42515.0
