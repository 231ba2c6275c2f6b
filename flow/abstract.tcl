source flow/settings.tcl
read_db $::env(VIEW_FINAL)/penpont_dmc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The abstract writer gives each supply net its whole M9 straps as one pin, no M8 pin,
# and obstructions over every layer including those pins. Its signal pins are kept, and
# the supply pins and obstructions are written again below.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/abstract_raw.lef

proc lef_rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / double($::dbu)}}]]
}

# bump landings of each net, as the power-grid stage placed them
set half [expr {round($bump_size / 2.0 * $dbu)}]
set landings {VDD {} VSS {}}
set sources [open $::build_dir/pdn/power_sources.toml]
foreach line [split [read $sources] \n] {
  if {[regexp {^# (VDD|VSS) bump at ([0-9.]+) ([0-9.]+) um} $line -> net x y]} {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    dict lappend landings $net [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
}
close $sources
foreach net {VDD VSS} {
  if {![llength [dict get $landings $net]]} {
    error "abstract: no $net bump landings in $::build_dir/pdn/power_sources.toml"
  }
}

# Supply pins are the M9 and M8 straps under each landing of their own net. The rest of
# those straps, of either net, is obstruction.
set upper_layers {M9 M8}
set pins {VDD {} VSS {}}
set covered {M8 {} M9 {}}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in $upper_layers} {
        lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach landing [dict get $landings $net] {
    lassign $landing left bottom right top
    set port {}
    foreach layer $upper_layers {
      foreach strap [lsort -index 1 -integer [lsearch -all -inline -index 0 $straps $layer]] {
        lassign $strap - x0 y0 x1 y1
        set box [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
          dict lappend port $layer $box
        }
      }
    }
    if {![dict exists $port M9]} {
      error "abstract: the $net landing at $landing covers no M9 strap"
    }
    dict lappend pins $net $port
  }

  # Vertical M9 straps are cut across y, horizontal M8 straps across x.
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    set vertical [expr {$layer eq "M9"}]
    set start [expr {$vertical ? $y0 : $x0}]
    set end [expr {$vertical ? $y1 : $x1}]
    set cuts {}
    foreach landing [dict get $landings $net] {
      lassign $landing left bottom right top
      if {$vertical ? ($x1 > $left && $x0 < $right) : ($y1 > $bottom && $y0 < $top)} {
        lappend cuts [expr {$vertical ? [list $bottom $top] : [list $left $right]}]
      }
    }
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $start} {
        dict lappend covered $layer [expr {$vertical ? [list $x0 $start $x1 [expr {min($low, $end)}]] : [list $start $y0 [expr {min($low, $end)}] $y1]}]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $end} {
      dict lappend covered $layer [expr {$vertical ? [list $x0 $start $x1 $end] : [list $start $y0 $end $y1]}]
    }
  }
}

# abstract with the new supply pins and obstructions
set raw [open $::env(VIEW_WORK)/abstract_raw.lef]
set lines [split [string trimright [read $raw] \n] \n]
close $raw
set lef [open $::env(VIEW_HANDOFF)/penpont_dmc.lef w]
puts $lef "# penpont_dmc abstract, written by make handoff with flow/abstract.tcl"
set skip 0
foreach line [lrange $lines 1 end] {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set skip 1
  } elseif {$line eq "  OBS"} {
    set skip 2
  } elseif {$line eq "END penpont_dmc"} {
    foreach {net use} {VDD POWER VSS GROUND} {
      puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
      foreach port [dict get $pins $net] {
        puts $lef "    PORT"
        dict for {layer boxes} $port {
          puts $lef "      LAYER $layer ;"
          foreach box $boxes {
            puts $lef "        [lef_rect $box]"
          }
        }
        puts $lef "    END"
      }
      puts $lef "  END $net"
    }
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      puts $lef "    LAYER $layer ;\n      [lef_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
    }
    foreach layer {M8 M9} {
      puts $lef "    LAYER $layer ;"
      foreach box [lsort -integer -index 1 [lsort -integer -index 0 [dict get $covered $layer]]] {
        puts $lef "      [lef_rect $box]"
      }
    }
    puts $lef "  END"
  }
  if {!$skip} {
    puts $lef $line
  } elseif {($skip == 1 && [regexp {^  END (VDD|VSS)$} $line]) || ($skip == 2 && $line eq "  END")} {
    set skip 0
  }
}
close $lef

# parasitics of the final layout, for every corner, since the kit has one set of rules
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  # a copy keeps its source's date, which would leave the SPEF older than its stamp
  file copy -force $::env(VIEW_SPEF) $::env(VIEW_HANDOFF)/penpont_dmc.spef
  file mtime $::env(VIEW_HANDOFF)/penpont_dmc.spef [clock seconds]
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(VIEW_HANDOFF)/penpont_dmc.spef
}
