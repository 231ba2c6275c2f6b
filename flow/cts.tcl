source flow/settings.tcl
source flow/back_settings.tcl
load_stage $::build_dir/place/penpont_dmc.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# The register files' clock pins come off the tree before it is built, so the builder
# does not give them a tree of their own. Each gets a leaf buffer after the tree.
set clock_net [[$block findBTerm clk] getNet]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
  }
}

source $::env(PNR_HOOKS)/cts.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tree_skew_options $clock_build_skew]

# nets of the ungated clk tree that feed register leaves, by the place of their driver
set feeders {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set feeds_leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set child [[$inst findITerm Y] getNet]
    lappend nets $child
    foreach load [$child getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        set feeds_leaf 1
      }
    }
  }
  if {$feeds_leaf && $net ne $clock_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend feeders [list $net $x $y]
      }
    }
  }
}
puts "cts: [llength $feeders] nets feed register leaves on clk"

# One buffer drives both clock pins of a register file. It stands just outside the
# keep-out at the pin edge and hangs one level above the register leaves, so its own
# delay takes the place of a leaf buffer and the pins see about the registers' arrival.
set master [[ord::get_db] findMaster $macro_clock_buffer]
set keepout [expr {round($macro_pin_keepout * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
foreach inst $macros {
  lassign [[$inst findITerm [lindex $macro_clock_pins 0]] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $keepout - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $keepout}]
  }
  set y [expr {$core_bottom + (($pin_y - $core_bottom) / $row_step) * $row_step}]

  set nearest ""
  set best Inf
  foreach feeder $feeders {
    lassign $feeder net feeder_x feeder_y
    set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }

  set stem [regsub {u_macro$} [$inst getName] {}]
  set buffer [odb::dbInst_create $block $master ${stem}clock_leaf]
  set net [odb::dbNet_create $block ${stem}leaf_clock]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  foreach pin $macro_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setDoNotTouch 1
  puts [format "cts: %s on %s, %.1f um from its driver" [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect
detailed_placement

# Port budgets count from the mean arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# repair
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $::build_dir/cts/clock_skew.txt
report_clock_latency -digits 1 >> $::build_dir/cts/clock_skew.txt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $::build_dir/cts/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $::build_dir/cts/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set figures [open $::build_dir/cts/figures.txt w]
foreach corner {slow fast} {
  puts $figures [format "setup_slack_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $figures [format "hold_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $figures [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $figures

write_db $::build_dir/cts/penpont_dmc.odb
write_def $::build_dir/cts/penpont_dmc.def
