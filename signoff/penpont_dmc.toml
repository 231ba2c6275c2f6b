# the bump feed points are written by the power-grid stage from the die it builds
include = ["signoff/penpont_dmc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/penpont_dmc.v"
def = "build/final/penpont_dmc.def"
gds = "build/final/penpont_dmc.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["dfi0_rddata_valid_w1", "dfi1_rddata_valid_w1"]
reason = "at the 1:2 ratio the PHY drives both word valids equal and the block reads the valid of word 0"

# port budgets that the specification leaves to the block: fabric reset, scan ends, TAP output, shift mode
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1876]
output_ns = [0.0, 0.1876]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.1876]
output_ns = [0.0, 0.1876]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/pdn/power_sources.toml"
