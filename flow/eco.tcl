source flow/settings.tcl
source flow/back_settings.tcl
load_stage $::build_dir/route/penpont_dmc.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
extract_wires $::build_dir/route/routed.spef

set ::clock_tree_built 1
read_constraints

proc figures {stage} {
  set found {}
  foreach corner {slow fast} {
    lappend found [format "%s_setup_slack_%s_ps %.1f" $stage $corner [worst_slack -max -corner $corner]]
    lappend found [format "%s_setup_tns_%s_ps %.1f" $stage $corner [total_negative_slack -max -corner $corner]]
    lappend found [format "%s_hold_slack_%s_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
    lappend found [format "%s_hold_tns_%s_ps %.1f" $stage $corner [total_negative_slack -min -corner $corner]]
  }
  lappend found "${stage}_slew_violations [sta::max_slew_violation_count]"
  lappend found "${stage}_capacitance_violations [sta::max_capacitance_violation_count]"
  return $found
}

# timing on extracted wires
set before [figures routed]
set setup_missed [expr {[worst_slack -max] < $eco_setup_margin}]
set hold_missed [expr {[worst_slack -min] < $eco_hold_margin}]
set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 > $::build_dir/route/eco_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $::build_dir/route/eco_hold_before.txt

# Extraction drops the router's patches from the session, so a clean layout is passed
# on as routed rather than written again.
if {!$setup_missed && !$hold_missed && !$limits_missed} {
  file copy -force $::build_dir/route/penpont_dmc.odb $::build_dir/route/penpont_dmc_eco.odb
  file copy -force $::build_dir/route/penpont_dmc.def $::build_dir/route/penpont_dmc_eco.def
  set handle [open $::build_dir/route/eco_figures.txt w]
  puts $handle [join $before \n]
  puts $handle "eco_cells_added 0"
  close $handle
  exit
}

# Cells that stay as they were are locked through the legalizer, so only new and
# resized cells move and the routing around them holds.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  }
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental
if {$limits_missed} {
  repair_design
}
if {$setup_missed} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_missed} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set locked {}
dict for {name master} $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
detailed_route -output_drc $::build_dir/route/eco_drc.rpt -verbose 1
set added [expr {[llength [$block getInsts]] - $cells_before}]
set handle [open $::build_dir/route/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  write_db $::build_dir/route/unclean.odb
  puts "eco: $markers router violations left, see $::build_dir/route/eco_drc.rpt"
  exit 1
}

write_db $::build_dir/route/penpont_dmc_eco.odb
write_def $::build_dir/route/penpont_dmc_eco.def

extract_wires $::build_dir/route/eco.spef
set handle [open $::build_dir/route/eco_figures.txt w]
puts $handle [join $before \n]
puts $handle "eco_cells_added $added"
puts $handle [join [figures eco] \n]
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 > $::build_dir/route/eco_setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $::build_dir/route/eco_hold_after.txt
