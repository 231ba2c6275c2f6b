# ECO 1 on the routed database of release 1.0.1: the replay's alert window at the pins
# the [frozen] table is written by the ECO stage (make eco1-frozen)
include = ["signoff/penpont_dmc.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_release_modes.toml",
  "signoff/penpont_dmc_common.toml", "signoff/penpont_dmc_reset_1_0.toml",
  "signoff/penpont_dmc_eco1_frozen.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/penpont_dmc.v"
def = "build/eco1/final/penpont_dmc.def"
gds = "build/eco1/final/penpont_dmc.gds"

[[rebuilt]]
committed = "signoff/penpont_dmc_eco1_frozen.toml"
built = "build/eco1/final/frozen.toml"

# The change is bounded at about twice the patch that the cone comparison takes from the ECO's synthesis
# (build/eco1/cones): 1,073 cells, connected to 2,381 nets, driving 277 rewired endpoints.
[[goal]]
figure = "cells_added"
max = 2150

[[goal]]
figure = "cells_removed"
max = 2150

[[goal]]
figure = "nets_rerouted"
max = 5300

# hand-off views of release 1.1, written by make eco1-handoff from the ECO layout
[[rebuilt]]
committed = "views/eco1/penpont_dmc.lef"
built = "build/eco1/handoff/penpont_dmc.lef"

[[rebuilt]]
committed = "views/eco1/penpont_dmc_ss.lib"
built = "build/eco1/handoff/penpont_dmc_ss.lib"

[[rebuilt]]
committed = "views/eco1/penpont_dmc_tt.lib"
built = "build/eco1/handoff/penpont_dmc_tt.lib"

[[rebuilt]]
committed = "views/eco1/penpont_dmc_ff.lib"
built = "build/eco1/handoff/penpont_dmc_ff.lib"
