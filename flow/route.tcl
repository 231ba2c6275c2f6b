source flow/settings.tcl
source flow/back_settings.tcl
load_stage $::build_dir/cts/penpont_dmc.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints

# global route, which stops the stage on any overflow
global_route -congestion_report_file $::build_dir/route/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/route/congestion_repair.rpt

estimate_parasitics -global_routing
set figures [open $::build_dir/route/figures.txt w]
foreach corner {slow fast} {
  puts $figures [format "global_setup_slack_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $figures [format "global_setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $figures [format "global_hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $figures [format "global_hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
write_db $::build_dir/route/global.odb

# detailed route
detailed_route -output_drc $::build_dir/route/drc.rpt -verbose 1

# The kit's technology LEF carries no antenna rules, so this finds nothing unless a
# later LEF adds them. The router cures those it meets on its own.
set antennas [check_antennas -report_file $::build_dir/route/antenna.rpt]
puts $figures "antenna_violations $antennas"

set markers 0
if {[file exists $::build_dir/route/drc.rpt]} {
  set handle [open $::build_dir/route/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts $figures "router_violations $markers"

set length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr length [[$net getWire] getLength]
  }
}
puts $figures [format "wire_length_um %.0f" [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
close $figures

# A layout with shorts cannot be extracted, so the stage stops on any marker and keeps
# the layout aside for a look.
if {$markers > 0 || $antennas > 0} {
  write_db $::build_dir/route/unclean.odb
  puts "route: $markers router violations and $antennas antenna violations left, see $::build_dir/route/drc.rpt"
  exit 1
}
write_db $::build_dir/route/penpont_dmc.odb
write_def $::build_dir/route/penpont_dmc.def
