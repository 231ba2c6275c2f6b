source flow/settings.tcl
source flow/back_settings.tcl
source $::env(PNR_HOOKS)/views.tcl

# One corner a session. With several corners loaded, a corner's model can take another
# corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_FINAL)/penpont_dmc.odb
read_spef $::env(VIEW_HANDOFF)/penpont_dmc.spef
time_as_signoff

# The func constraints are read from a copy without set_driving_cell, because the
# model would count the driver of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_WORK)/model_sdc/[string range $func_sdc [string length constraints/] end]

set raw $::env(VIEW_WORK)/penpont_dmc_${corner}_raw.lib
write_timing_model -library_name penpont_dmc_$corner -cell_name penpont_dmc $raw

# The writer's own first line names the tool, so it gives way to the project's.
set handle [open $raw]
set text [read $handle]
close $handle
set first [string first \n $text]
if {![string match "/\\* * \\*/" [string range $text 0 $first-1]]} {
  error "timing model: $raw does not start with a comment line"
}
set handle [open $::env(VIEW_HANDOFF)/penpont_dmc_$corner.lib w]
puts -nonewline $handle "/* penpont_dmc func mode at [string toupper $corner], written by make handoff with flow/timing_model.tcl */"
puts -nonewline $handle [string range $text $first end]
close $handle
