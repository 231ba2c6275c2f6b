# the bump feed points are written by the power-grid stage from the die it builds
include = ["signoff/penpont_dmc.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_release_modes.toml",
  "signoff/penpont_dmc_common.toml", "signoff/penpont_dmc_reset_1_0.toml"]
design = "design.json"

[files]
synth = "build/synth/penpont_dmc.v"
def = "build/final/penpont_dmc.def"
gds = "build/final/penpont_dmc.gds"

# hand-off views, written by make handoff
[[rebuilt]]
committed = "views/penpont_dmc.lef"
built = "build/handoff/penpont_dmc.lef"

[[rebuilt]]
committed = "views/penpont_dmc_ss.lib"
built = "build/handoff/penpont_dmc_ss.lib"

[[rebuilt]]
committed = "views/penpont_dmc_tt.lib"
built = "build/handoff/penpont_dmc_tt.lib"

[[rebuilt]]
committed = "views/penpont_dmc_ff.lib"
built = "build/handoff/penpont_dmc_ff.lib"
