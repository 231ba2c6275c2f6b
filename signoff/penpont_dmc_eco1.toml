# ECO 1 on the routed database of release 1.0.1: the replay's alert window at the pins
include = ["signoff/penpont_dmc.limits.toml", "signoff/power_sources.toml", "signoff/penpont_dmc_common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/penpont_dmc.v"
def = "build/eco1/final/penpont_dmc.def"
gds = "build/eco1/final/penpont_dmc.gds"

[frozen]
start = "build/final/penpont_dmc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO keeps the release's ports, pins, outline, placement and clock tree"
