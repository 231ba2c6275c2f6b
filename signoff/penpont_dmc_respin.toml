# Release 1.6, the respin: the patched sources of build/release16 in a new layout on release 1.0.1's die, with its
# pins and bumps, and with the setup and hold reserve and spare cells that a later metal-only change needs
include = ["signoff/penpont_dmc.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_release_modes.toml",
  "signoff/penpont_dmc_common.toml", "signoff/penpont_dmc_reset.toml"]
design = "build/release16/design.json"

[files]
synth = "build/respin/synth/penpont_dmc.v"
def = "build/respin/final/penpont_dmc.def"
gds = "build/respin/final/penpont_dmc.gds"

# the same slot: release 1.0.1's pins, pin order and outline
[frozen]
start = "build/final/penpont_dmc.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Reserve for a metal-only change, which can neither resize nor move a cell (doc/plan.rst, Respin): two spare
# gates 15 um from a control register cost about 60 ps at SS, and the router's timer may read 5 ps high.
[[goal]]
figure = "setup_slack_ns"
min = 0.070

# A reroute moves neighbours and clock trunks by several picoseconds of hold, and only a spare buffer can mend it.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# the same bumps: the respin's grid stage writes the feed points that the release's committed copy holds
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/respin/pdn/power_sources.toml"

# hand-off views of release 1.6, written by make respin-handoff from the respin's layout
[[rebuilt]]
committed = "views/respin/penpont_dmc.lef"
built = "build/respin/handoff/penpont_dmc.lef"

[[rebuilt]]
committed = "views/respin/penpont_dmc_ss.lib"
built = "build/respin/handoff/penpont_dmc_ss.lib"

[[rebuilt]]
committed = "views/respin/penpont_dmc_tt.lib"
built = "build/respin/handoff/penpont_dmc_tt.lib"

[[rebuilt]]
committed = "views/respin/penpont_dmc_ff.lib"
built = "build/respin/handoff/penpont_dmc_ff.lib"
