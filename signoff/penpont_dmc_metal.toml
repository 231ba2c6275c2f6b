# Release 1.4, a metal-only ECO on release 1.3's routed database: ERRLOG's sequence and checked clear,
# made of spare cells and new wires, with every cell where the respin put it
include = ["signoff/penpont_dmc.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_release_modes.toml",
  "signoff/penpont_dmc_common.toml", "signoff/penpont_dmc_reset_1_0.toml"]
design = "build/metal/design.json"

[vars]
final = "build/metal/final"

[files]
synth = "build/metal/synth/penpont_dmc.v"
def = "$final/penpont_dmc.def"
gds = "$final/penpont_dmc.gds"

# The base layers and the upper grid come from release 1.3's masks. M1 to M7 change only on the nets
# that the change reroutes, which the goal below bounds.
[frozen]
start = "build/respin/final/penpont_dmc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# about twice the 51 nets that the mapped patch connects (doc/plan.rst, Release 1.4)
[[goal]]
figure = "nets_rerouted"
max = 100

# the respin's grid and bumps, which the change keeps
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/respin/pdn/power_sources.toml"

# hand-off views of release 1.4, written by make metal-handoff from the ECO's layout
[[rebuilt]]
committed = "views/metal/penpont_dmc.lef"
built = "build/metal/handoff/penpont_dmc.lef"

[[rebuilt]]
committed = "views/metal/penpont_dmc_ss.lib"
built = "build/metal/handoff/penpont_dmc_ss.lib"

[[rebuilt]]
committed = "views/metal/penpont_dmc_tt.lib"
built = "build/metal/handoff/penpont_dmc_tt.lib"

[[rebuilt]]
committed = "views/metal/penpont_dmc_ff.lib"
built = "build/metal/handoff/penpont_dmc_ff.lib"
