set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# kit and register files
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# register rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate is removed unless it is held.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# cell counts, area and vt mix
set cells 0
set logic 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
    incr logic
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "logic_cells $logic"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share %.4f" $share]
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts [format "area_um2 %.1f" [expr {$cell_area + $macro_area}]]
close $counts

write_netlist $out/$top.v

if {$share > $::env(SYNTH_SLVT_MAX)} {
  puts stderr [format "SLVT cells are %.1f%% of %d, above the limit of %.1f%%" \
    [expr {100 * $share}] $cells [expr {100 * $::env(SYNTH_SLVT_MAX)}]]
  exit 1
}
