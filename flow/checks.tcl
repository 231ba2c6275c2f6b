set failures {}

# constraints
foreach line [split $sdc_messages \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraint: $line"
  }
}
with_output_to_variable setup_messages {
  check_setup -unconstrained_endpoints -verbose
}
if {[regexp {([0-9]+) unconstrained endpoint} $setup_messages -> count]} {
  lappend failures "$count unconstrained endpoints"
  puts $setup_messages
}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# macros
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_step} {
    lappend failures "macro $name is off the row grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 left1 bottom1 right1 top1
    lassign $second name2 left2 bottom2 right2 top2
    if {$name1 < $name2 && $left1 < $right2 && $left2 < $right1 && $bottom1 < $top2 && $bottom2 < $top1} {
      lappend failures "macros $name1 and $name2 overlap"
    }
  }
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "$unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# macro supply pins on M4 and the vias that join them to the M5 straps
set macro_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend macro_vias [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach macro $macros {
  lassign $macro name left bottom right top
  foreach net {VDD VSS} {
    set count 0
    foreach via $macro_vias {
      lassign $via via_net x y
      if {$via_net eq $net && $x > $left && $x < $right && $y > $bottom && $y < $top} {
        incr count
      }
    }
    if {$count == 0} {
      lappend failures "macro $name: no via joins its $net pins to the grid"
    }
  }
}

# figures
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
if {$share > $slvt_share_limit} {
  lappend failures [format "SLVT cells are %.1f%% of the placed cells" [expr {100.0 * $share}]]
}
set figures [open $::build_dir/place/figures.txt w]
puts $figures "placed_cells $cells"
puts $figures [format "cell_area_um2 %.1f" $area]
puts $figures [format "slvt_share %.4f" $share]
puts $figures [format "setup_slack_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_slack_ps %.1f" [worst_slack -min]]
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "capacitance_violations [sta::max_capacitance_violation_count]"
puts $figures "fanout_violations [sta::max_fanout_violation_count]"
close $figures

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "place checks passed"
