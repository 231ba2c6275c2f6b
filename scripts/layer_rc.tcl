# Routed wire length per layer and vias per cut layer of every signal and clock net, from the database's
# wires, as a table for scripts/layer_rc.py. Run in the router with the database in LAYER_RC_DB and the
# table's name in LAYER_RC_TABLE.
read_db $::env(LAYER_RC_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set routing_layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing_layers [$layer getName] }
    CUT     { lappend cut_layers [$layer getName] }
  }
}

# A via of several cuts counts as a fraction of a single-cut via, the share of its resistance.
set via_cuts [dict create]
proc via_share {via} {
  if {![dict exists $::via_cuts $via]} {
    set cut_layer ""
    set cuts 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut_layer [$layer getName]
        incr cuts
      }
    }
    if {$cuts == 0} {
      error "layer rc: via [$via getName] has no cut"
    }
    dict set ::via_cuts $via [list $cut_layer [expr {1.0 / $cuts}]]
  }
  return [dict get $::via_cuts $via]
}

set PATH $odb::dbWireDecoder_PATH
set JUNCTION $odb::dbWireDecoder_JUNCTION
set SHORT $odb::dbWireDecoder_SHORT
set VWIRE $odb::dbWireDecoder_VWIRE
set POINT $odb::dbWireDecoder_POINT
set POINT_EXT $odb::dbWireDecoder_POINT_EXT
set VIA $odb::dbWireDecoder_VIA
set TECH_VIA $odb::dbWireDecoder_TECH_VIA
set RECT $odb::dbWireDecoder_RECT
set END $odb::dbWireDecoder_END_DECODE

set handle [open $::env(LAYER_RC_TABLE) w]
puts $handle [join [concat net type pins $routing_layers $cut_layers] " "]
set decoder [odb::dbWireDecoder]
set counts [dict create SIGNAL 0 CLOCK 0 unrouted 0]
set total_length 0
set total_patches 0
set total_reference 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict incr counts unrouted
    continue
  }
  dict incr counts $type
  set length [dict create]
  set vias [dict create]

  # Each point is kept under its position in the wire, because a junction starts a new path at an
  # earlier point.
  set points [dict create]
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $END} {
    if {$op == $PATH || $op == $SHORT || $op == $VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $POINT || $op == $POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous x0 y0
        dict incr length $layer [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set previous [list $x $y]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $VIA || $op == $TECH_VIA} {
      set via [expr {$op == $VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign [via_share $via] cut share
      dict set vias $cut [expr {[dict exists $vias $cut] ? [dict get $vias $cut] + $share : $share}]
      set layer [[$decoder getLayer] getName]
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $RECT} {
      lassign [$decoder getRect] x0 y0 x1 y1
      incr total_patches [expr {abs(abs($x1 - $x0) - abs($y1 - $y0))}]
    }
  }

  set row [list [$net getName] [string tolower $type] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  foreach name $routing_layers {
    set dbu [expr {[dict exists $length $name] ? [dict get $length $name] : 0}]
    incr total_length $dbu
    lappend row [format %.3f [expr {double($dbu) / $units}]]
  }
  foreach name $cut_layers {
    lappend row [format %.3g [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0}]]
  }
  incr total_reference [$wire getLength]
  puts $handle [join $row " "]
}
close $handle

# The router's patches are left out of the table. With them the decoded length must equal the database's
# own sum, or a kind of wire went unread.
puts [format "layer rc: %d signal and %d clock nets, %d without wires" \
  [dict get $counts SIGNAL] [dict get $counts CLOCK] [dict get $counts unrouted]]
puts [format "layer rc: %.1f um decoded, %.1f um of patches, %.1f um in the database" [expr {double($total_length) / $units}] \
  [expr {double($total_patches) / $units}] [expr {double($total_reference) / $units}]]
dict for {via entry} $via_cuts {
  puts "layer rc: via [$via getName] on [lindex $entry 0], [expr {round(1.0 / [lindex $entry 1])}] cuts"
}
if {$total_length + $total_patches != $total_reference} {
  puts "layer rc: the decoded length and patches differ from the database's length"
  exit 1
}
puts "layer rc: table in $::env(LAYER_RC_TABLE)"
