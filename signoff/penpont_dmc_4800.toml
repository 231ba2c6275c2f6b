# Release 1.2, the DDR5-4800 speed grade: release 1.1's function in a layout of its own at 1.2 GHz, on the
# release's die with its pins and bumps. Release 1.2.1 is the same layout judged at 0.833 ns with release 1.3.1's
# bench and the order checks, whose copy holds the same RTL.
include = ["signoff/penpont_dmc_4800.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_4800_modes.toml",
  "signoff/penpont_dmc_common.toml", "signoff/penpont_dmc_reset_1_0.toml"]
design = "build/release121/design.json"

[files]
synth = "build/ddr5_4800/synth/penpont_dmc.v"
def = "build/ddr5_4800/final/penpont_dmc.def"
gds = "build/ddr5_4800/final/penpont_dmc.gds"

# pin-compatible with release 1.0.1 and so with 1.1, whose pins ECO 1 kept
[frozen]
start = "build/final/penpont_dmc.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the same bumps: the grade's grid stage writes the feed points that the release's committed copy holds
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/ddr5_4800/pdn/power_sources.toml"

# hand-off views of release 1.2, written by make grade-handoff from the grade's layout; the LEF is the
# release's byte for byte
[[rebuilt]]
committed = "views/ddr5_4800/penpont_dmc.lef"
built = "build/ddr5_4800/handoff/penpont_dmc.lef"

[[rebuilt]]
committed = "views/ddr5_4800/penpont_dmc_ss.lib"
built = "build/ddr5_4800/handoff/penpont_dmc_ss.lib"

[[rebuilt]]
committed = "views/ddr5_4800/penpont_dmc_tt.lib"
built = "build/ddr5_4800/handoff/penpont_dmc_tt.lib"

[[rebuilt]]
committed = "views/ddr5_4800/penpont_dmc_ff.lib"
built = "build/ddr5_4800/handoff/penpont_dmc_ff.lib"
