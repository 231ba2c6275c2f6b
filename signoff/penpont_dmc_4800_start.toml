# The starting point of the DDR5-4800 grade: release 1.1's routed layout (ECO 1) judged by the grade's limits
# and constraints, for its timing only (make grade-start-timing)
include = ["signoff/penpont_dmc_4800.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_4800_modes.toml",
  "signoff/penpont_dmc_common.toml", "signoff/penpont_dmc_reset_1_0.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/penpont_dmc.v"
def = "build/eco1/final/penpont_dmc.def"
gds = "build/eco1/final/penpont_dmc.gds"
