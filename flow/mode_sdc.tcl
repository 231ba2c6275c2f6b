source flow/settings.tcl
source flow/back_settings.tcl

# Each mode is read in a session of its own, with both corners, so that the port budgets
# are written against the reference registers that the tree gives at this layout.
set mode $::env(VIEW_MODE)
load_stage build/final/penpont_dmc.odb
read_spef build/handoff/penpont_dmc.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc build/handoff/penpont_dmc_$mode.sdc
