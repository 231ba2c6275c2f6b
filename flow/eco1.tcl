source flow/settings.tcl
source flow/back_settings.tcl
source flow/scan.tcl
load_stage $::build_dir/final/penpont_dmc.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::build_dir/eco1/final
file mkdir $out

set ::clock_tree_built 1
read_constraints
read_spef $::build_dir/final/penpont_dmc.spef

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

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Each net's pins, with their cells' places and masters, so that every net whose pins changed
# is found for rerouting at the end.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc pin_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# timing of the release layout
set before [figures release]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 > $out/setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $out/hold_before.txt

# fill out, routing guides in
remove_fillers
set start_places [cell_places]
set start_pins [pin_snapshot]
global_route -start_incremental

# patch from the synthesis of the changed RTL
set handle [open $::build_dir/eco1/cones/patch.txt]
set patch [split [string trim [read $handle]] \n]
close $handle

set ties 0
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst [odb_name $name]]
      if {$inst eq "NULL"} {
        error "eco1: the layout has no cell $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[regsub -all {\W} $name _]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm [odb_name $name]] getNet]
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie_$::ties"]
      set net [odb::dbNet_create $block "eco1_tie_net_$::ties"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::added $tie
      incr ::ties
    }
    default {
      error "eco1: unknown reference $reference"
    }
  }
  return $net
}

set added {}
set new_flops {}
foreach line $patch {
  set kind [lindex $line 0]
  if {$kind ni {register gate}} {
    continue
  }
  lassign $line kind name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [odb_name $name]]
  lappend added $inst
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "clock"} {
      lappend new_flops $inst
      continue
    }
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}

# changed endpoints move to their new sources
set rewired 0
set old_nets {}
set removed_handles {}
foreach line $patch {
  switch [lindex $line 0] {
    input {
      lassign $line kind name pin reference
      set inst [$block findInst [odb_name $name]]
      if {$inst eq "NULL"} {
        error "eco1: the layout has no cell $name"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
      $iterm disconnect
      $iterm connect [patch_net $reference]
      incr rewired
    }
    output {
      lassign $line kind name reference
      set bterm [$block findBTerm [odb_name $name]]
      lappend old_nets [$bterm getNet]
      $bterm disconnect
      $bterm connect [patch_net $reference]
      incr rewired
    }
  }
}
puts "eco1: [llength $added] cells added, $rewired endpoints rewired"

# Gates whose outputs now drive nothing are removed, and then their own drivers if that leaves
# them without loads, and so on. Registers, clock gates and macros stay.
proc drives_nothing {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set removed {}
set work [lmap net $old_nets {driver_of $net}]
while {[llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {$inst eq "" || [lsearch -exact $removed_handles $inst] >= 0 || ![drives_nothing $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend inputs $net
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  lappend removed_handles $inst
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend work [driver_of $net]
    }
  }
}
puts "eco1: [llength $removed] cells removed"

# First places: the mean of the placed cells that each new cell connects to, then a few rounds
# in which new cells also pull on each other.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fixed {}
set links {}
foreach inst $added {
  set points {}
  set partners {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[lsearch -exact $added $peer] >= 0} {
        lappend partners $peer
      } elseif {[$peer isPlaced]} {
        lappend points [centre $peer]
      }
    }
  }
  dict set fixed $inst $points
  dict set links $inst $partners
}

set places {}
set all_points {}
dict for {inst points} $fixed {
  lappend all_points {*}$points
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set middle [mean $all_points]
foreach inst $added {
  dict set places $inst [expr {[llength [dict get $fixed $inst]] ? [mean [dict get $fixed $inst]] : $middle}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set points [dict get $fixed $inst]
    foreach partner [dict get $links $inst] {
      lappend points [dict get $places $partner]
    }
    if {[llength $points]} {
      dict set places $inst [mean $points]
    }
  }
}

# Every cell that was there before is locked, so the legalizer moves only the new ones.
proc place_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set movable {}
foreach inst $added {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set movable [$inst getName] 1
}
place_new

# The new flip-flops hang on the leaf clock net of the nearest register of the core clock's
# tree (a flip-flop clocked through buffers only, so not behind a clock gate).
proc core_clock_leaf {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaf_nets {}
set flop_places {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $leaf_nets $name]} {
    dict set leaf_nets $name [core_clock_leaf $net]
  }
  if {[dict get $leaf_nets $name]} {
    lappend flop_places [list {*}[centre $inst] $net [$inst getName]]
  }
}
set clock_hookups {}
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  foreach candidate $flop_places {
    lassign $candidate cx cy net name
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect [lindex $best 2]
  lappend clock_hookups [format "%s %s %s %.2f" [$flop getName] [[lindex $best 2] getName] [lindex $best 3] \
    [expr {$best_distance / double($dbu)}]]
}

# Only nets whose pins changed lose their wires and are routed again.
proc reroute {snapshot tag} {
  set rerouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $name
    }
  }
  global_route -end_incremental -congestion_report_file $::out/congestion_$tag.rpt
  detailed_route -output_drc $::out/drc_$tag.rpt -verbose 1
  set handle [open $::out/drc_$tag.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$markers > 0} {
    write_db $::out/unclean.odb
    puts "eco1: $markers router violations left, see $::out/drc_$tag.rpt"
    exit 1
  }
  return $rerouted
}

# Extraction drops the router's patches from the session, so the layout is written first.
proc finish {} {
  filler_placement $::filler_cells
  global_connect
  check_placement
  write_db $::out/penpont_dmc.odb
  write_def $::out/penpont_dmc.def
  write_verilog -remove_cells [concat $::filler_cells $::tap_cell] $::out/penpont_dmc.v
  scan_table $::out/scan_chains.txt
  extract_wires $::out/penpont_dmc.spef
}

set rerouted [reroute $start_pins patch]
finish
set patched [figures patched]

# Repair on extracted wires, in rounds while the patch misses a margin. Each round reroutes
# only the nets that it changed.
set repaired {}
set eco1_repair_rounds 3
for {set round 1} {$round <= $eco1_repair_rounds} {incr round} {
  set setup_missed [expr {[worst_slack -max] < $eco_setup_margin}]
  set hold_missed [expr {[worst_slack -min] < $eco_hold_margin}]
  set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  if {!$setup_missed && !$hold_missed && !$limits_missed} {
    break
  }
  remove_fillers
  set repair_pins [pin_snapshot]
  set repair_places [cell_places]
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
  # A cell that changed only its threshold keeps its footprint, so it stays locked as well.
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $repair_places $name]} {
      dict set movable $name 1
    } else {
      set width [[[ord::get_db] findMaster [lindex [dict get $repair_places $name] 0]] getWidth]
      if {$width != [[$inst getMaster] getWidth]} {
        dict set movable $name 1
      }
    }
  }
  place_new
  check_placement
  lappend repaired {*}[reroute $repair_pins repair$round]
  finish
  puts "eco1: repair round $round, setup [worst_slack -max], hold [worst_slack -min]"
}
set after [figures eco]
set rounds [expr {$round - 1}]
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -digits 1 > $out/setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $out/hold_after.txt

set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
set new_cells [lmap inst [$block getInsts] {
  expr {[dict exists $start_places [$inst getName]] || [regexp "^([join $filler_cells |])$" [[$inst getMaster] getName]] ? [continue] : [$inst getName]}
}]

set handle [open $out/figures.txt w]
puts $handle [join $before \n]
puts $handle [join $patched \n]
puts $handle [join $after \n]
puts $handle "repair_rounds $rounds"
puts $handle "cells_added [llength $new_cells]"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_rerouted [llength [lsort -unique [concat $rerouted $repaired]]]"
puts $handle "router_violations 0"
close $handle

# names as the sign-off prints them, without the escapes of brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}
set handle [open $out/cells.txt w]
foreach flop $new_flops {
  puts $handle "flop_added [plain [$flop getName]]"
}
foreach hookup $clock_hookups {
  puts $handle "clock [plain $hookup]"
}
foreach name $new_cells {
  puts $handle "added [plain $name]"
}
foreach entry $removed {
  puts $handle "removed [plain [join $entry]]"
}
foreach name $resized {
  puts $handle "resized [plain $name]"
}
foreach name $moved {
  puts $handle "moved [plain $name]"
}
close $handle
