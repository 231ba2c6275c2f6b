source flow/settings.tcl
source flow/back_settings.tcl

# Each mode is read in a session of its own, with both corners, so that the port budgets
# are written against the reference registers that the tree gives at this layout.
set mode $::env(VIEW_MODE)
load_stage $::env(VIEW_FINAL)/penpont_dmc.odb
read_spef $::env(VIEW_HANDOFF)/penpont_dmc.spef
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
write_sdc $::env(VIEW_HANDOFF)/penpont_dmc_$mode.sdc
