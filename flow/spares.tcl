# Spare cells for metal-only changes, placed after the first global placement and before
# the chains are stitched, so that spare flip-flops join the chains and the clock tree.
# Registers are found where the legalized placement puts them, which is closer to where
# they end than the first placement's spread.
detailed_placement
set spare_core [$block getCoreArea]
set spare_dbu [$block getDbUnitsPerMicron]

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]]
}

proc spare_nearest {x y points} {
  set best Inf
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# macro boxes with their halo, in microns
set spare_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_blocked [list \
      [expr {[$box xMin] / double($spare_dbu) - $spare_macro_clearance}] \
      [expr {[$box yMin] / double($spare_dbu) - $spare_macro_clearance}] \
      [expr {[$box xMax] / double($spare_dbu) + $spare_macro_clearance}] \
      [expr {[$box yMax] / double($spare_dbu) + $spare_macro_clearance}]]
  }
}

# A point inside a macro's clearance moves to the nearest edge of it; one near the
# core's edge moves inward by half a cluster.
proc spare_clear {x y} {
  set margin [expr {$::spare_cluster_width / 2.0 + 1.0}]
  set left [expr {[$::spare_core xMin] / double($::spare_dbu) + $margin}]
  set right [expr {[$::spare_core xMax] / double($::spare_dbu) - $margin}]
  set bottom [expr {[$::spare_core yMin] / double($::spare_dbu) + 1.0}]
  set top [expr {[$::spare_core yMax] / double($::spare_dbu) - 2.0}]
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $::spare_cluster_width / 2.0}]
    set x1 [expr {$x1 + $::spare_cluster_width / 2.0}]
    set y0 [expr {$y0 - 1.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set options {}
      foreach move $moves {
        lassign $move cost mx my
        if {$mx >= $left && $mx <= $right && $my >= $bottom && $my <= $top} {
          lappend options $move
        }
      }
      lassign [lindex [lsort -real -index 0 $options] 0] cost x y
    }
  }
  return [list $x $y]
}

# control-unit registers and their regions
set spare_registers {}
set spare_regions {}
foreach prefix $spare_control_units {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found [spare_centre $inst]
    }
  }
  if {![llength $found]} {
    error "spares: no register of $prefix"
  }
  set xs [lsort -real [lmap point $found {lindex $point 0}]]
  set ys [lsort -real [lmap point $found {lindex $point 1}]]
  lappend spare_regions [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  lappend spare_registers {*}$found
  puts [format "spares: %-24s %5d registers in %.0f..%.0f x %.0f..%.0f um" $prefix [llength $found] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

# dense grid over the regions, kept where a register is within reach
set spare_points {}
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1
  for {set y [expr {$y0 + $spare_control_pitch / 2.0}]} {$y < $y1 + $spare_control_pitch / 2.0} {set y [expr {$y + $spare_control_pitch}]} {
    for {set x [expr {$x0 + $spare_control_pitch / 2.0}]} {$x < $x1 + $spare_control_pitch / 2.0} {set x [expr {$x + $spare_control_pitch}]} {
      set point [spare_clear $x $y]
      if {[spare_nearest {*}$point $spare_points] < $spare_control_pitch / 2.0} {
        continue
      }
      if {[spare_nearest {*}$point $spare_registers] <= $spare_reach} {
        lappend spare_points $point
      }
    }
  }
}
set dense [llength $spare_points]

# A register still out of reach gets a cluster of its own, at the register.
foreach register $spare_registers {
  if {[spare_nearest {*}$register $spare_points] > $spare_reach} {
    lappend spare_points [spare_clear {*}$register]
  }
}
set added [expr {[llength $spare_points] - $dense}]

# coarse grid over the rest of the core
set x0 [expr {[$spare_core xMin] / double($spare_dbu)}]
set y0 [expr {[$spare_core yMin] / double($spare_dbu)}]
set x1 [expr {[$spare_core xMax] / double($spare_dbu)}]
set y1 [expr {[$spare_core yMax] / double($spare_dbu)}]
for {set y [expr {$y0 + $spare_pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$x0 + $spare_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_pitch}]} {
    set point [spare_clear $x $y]
    if {[spare_nearest {*}$point $spare_points] >= $spare_pitch / 2.0} {
      lappend spare_points $point
    }
  }
}
puts "spares: [llength $spare_points] clusters, $dense on the control grid, $added at single registers,\
  [expr {[llength $spare_points] - $dense - $added}] on the coarse grid"

# Rows, and what is fixed in each of them: taps, macros with their clearance and blockages.
set row_step [expr {round($row_height * $spare_dbu)}]
set site_step [expr {round($site_width * $spare_dbu)}]
set row_orient {}
set row_left {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set index [expr {($row_y - [$spare_core yMin]) / $row_step}]
  dict set row_orient $index [$row getOrient]
  dict set row_left $index $row_x
}
set taken {}
proc spare_take {x0 y0 x1 y1} {
  for {set row [expr {($y0 - [$::spare_core yMin]) / $::row_step}]} \
      {$row * $::row_step + [$::spare_core yMin] < $y1} {incr row} {
    dict lappend ::taken $row [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    set clearance [expr {[[$inst getMaster] isBlock] ? round($spare_macro_clearance * $spare_dbu) : 0}]
    spare_take [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the first free stretch of a row at or after x
proc spare_free {row x width} {
  if {![dict exists $::taken $row]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::taken $row] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set left [dict get $::row_left $row]
        set x [expr {$left + (($x1 - $left + $::site_step - 1) / $::site_step) * $::site_step}]
        set moved 1
      }
    }
  }
  return $x
}

# One cluster: its cells in rows around the point, placed on free sites and fixed there, so
# that the legalizer moves the logic rather than the spares. Gate inputs go to the cluster's
# tie-low net and outputs stay open; gates are kept from repair and sizing. Flip-flops stay
# free of that, because the tree builder must take them as sinks.
set clock_net [[$block findBTerm [lindex $scan_clocks 0]] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]
set width_limit [expr {round($spare_cluster_width * $spare_dbu)}]
set spare_insts {}
set index 0
foreach point $spare_points {
  lassign $point x y
  set stem [format "spare_%03d" $index]

  set cells [list tielo $spare_tie_low tiehi $spare_tie_high]
  set width 0
  foreach {kind master count} $spare_cells {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells ${kind}_$n $master
    }
  }
  foreach {kind master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    incr width [$master getWidth]
  }
  set rows [expr {int(ceil(double($width) / $width_limit))}]
  set row [expr {round(($y * $spare_dbu - [$spare_core yMin]) / $row_step - $rows / 2.0)}]
  set left [dict get $row_left $row]
  set start [expr {$left + round(($x * $spare_dbu - $width_limit / 2 - $left) / $site_step) * $site_step}]
  set cursor $start

  set low [odb::dbNet_create $block ${stem}_low]
  set high [odb::dbNet_create $block ${stem}_high]
  foreach {kind master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$cursor + [$master getWidth] > $start + $width_limit} {
      incr row
      set cursor $start
    }
    set cursor [spare_free $row $cursor [$master getWidth]]
    set inst [odb::dbInst_create $block $master ${stem}_$kind]
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation $cursor [expr {[$spare_core yMin] + $row * $row_step}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cursor [$master getWidth]
    lappend spare_insts $inst

    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
    } elseif {$kind eq "tiehi"} {
      [$inst findITerm H] connect $high
    } elseif {[string match flop* $kind]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $low
      if {$spare_flops_chained} {
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm QN] connect [odb::dbNet_create $block ${stem}_${kind}_q]
      } else {
        [$inst findITerm SE] connect $low
        [$inst findITerm SI] connect $low
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
  }
  foreach net [list $low $high] {
    $net setDoNotTouch 1
  }
  [$block findInst ${stem}_tielo] setDoNotTouch 1
  [$block findInst ${stem}_tiehi] setDoNotTouch 1
  incr index
}
global_connect
detailed_placement

# reach from the clusters as placed
set centres {}
foreach cluster [lsort -unique [lmap inst $spare_insts {lindex [split [$inst getName] _] 1}]] {
  set xs 0.0
  set ys 0.0
  set members [lsearch -all -inline -glob [lmap inst $spare_insts {$inst getName}] spare_${cluster}_*]
  foreach name $members {
    lassign [spare_centre [$block findInst $name]] cx cy
    set xs [expr {$xs + $cx}]
    set ys [expr {$ys + $cy}]
  }
  lappend centres [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
  lassign [lindex $spare_points [scan $cluster %d]] px py
  lassign [lindex $centres end] cx cy
  puts [format "spares: spare_%s planned at %.1f %.1f, placed at %.1f %.1f" $cluster $px $py $cx $cy]
}
set worst 0
foreach register $spare_registers {
  set worst [expr {max($worst, [spare_nearest {*}$register $centres])}]
}
puts [format "spares: %d cells in %d clusters, farthest control register %.1f um from a cluster" \
  [llength $spare_insts] [llength $spare_points] $worst]
