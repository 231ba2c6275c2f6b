include = "signoff/penpont_dmc.limits.toml"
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
