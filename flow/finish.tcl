source flow/settings.tcl
source flow/back_settings.tcl
load_stage $::build_dir/route/penpont_dmc_eco.odb
source flow/scan.tcl
set block [ord::get_db_block]

# fill
filler_placement $filler_cells
global_connect
check_placement

# Extraction drops the router's patches, so the layout is written first.
write_db $::build_dir/final/penpont_dmc.odb
write_def $::build_dir/final/penpont_dmc.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $::build_dir/final/penpont_dmc.v
scan_table $::build_dir/final/scan_chains.txt

# reports
extract_wires $::build_dir/final/penpont_dmc.spef
set ::clock_tree_built 1
read_constraints
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $::build_dir/final/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -digits 1 > $::build_dir/final/hold_paths.txt
report_clock_skew -digits 1 > $::build_dir/final/clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr length [[$net getWire] getLength]
  }
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $filler_cells $tap_cell]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set figures [open $::build_dir/final/figures.txt w]
foreach corner {slow fast} {
  puts $figures [format "setup_slack_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $figures [format "hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $figures [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "capacitance_violations [sta::max_capacitance_violation_count]"
puts $figures "antenna_violations [check_antennas]"
puts $figures [format "wire_length_um %.0f" [expr {$length / double([$block getDbUnitsPerMicron])}]]
puts $figures "cells $cells"
puts $figures [format "slvt_share %.4f" [expr {double($slvt) / $cells}]]
close $figures
