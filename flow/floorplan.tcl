source flow/setup.tcl
source flow/scan.tcl

proc on_grid {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# The outline is fixed at RTL freeze and given to chip integration, so it is not
# derived from the netlist and a buffer added in closure cannot move it.
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_size [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: cells %.1f um2 after scan swap, macros %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_size}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
set die_width [expr {$die_right - $die_left}]
set core_height [expr {$core_top - $core_bottom}]
source $platform_dir/openRoad/make_tracks.tcl

# macro groups
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Walk back from the macro's write-data pins through a few cells and count the DFI
# input ports reached, which tells the channel without relying on instance names.
proc macro_channel {name} {
  set inst [$::block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  set hits {dfi0 0 dfi1 0}
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^(dfi[01])_} [$bterm getName] -> channel]} {
          dict incr hits $channel
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[dict get $hits dfi0] > [dict get $hits dfi1]} {
    return 0
  } elseif {[dict get $hits dfi1] > [dict get $hits dfi0]} {
    return 1
  }
  error "floorplan: $name reaches no DFI read-data port"
}

set write_macros [macros_of $write_buffer_master]
set return_macros {{} {}}
foreach name [macros_of $return_buffer_master] {
  lset return_macros [macro_channel $name] end+1 $name
}
if {[llength $write_macros] != 4 || [llength [lindex $return_macros 0]] != 3 || [llength [lindex $return_macros 1]] != 3} {
  error "floorplan: expected four write-buffer macros and three return-buffer macros a channel"
}

set master [[ord::get_db] findMaster $write_buffer_master]
set write_width [microns [$master getWidth]]
set write_height [microns [$master getHeight]]
set master [[ord::get_db] findMaster $return_buffer_master]
set return_width [microns [$master getWidth]]

# Every macro has its pins on the west edge of its own frame, so R0 faces west and
# MY faces east. Each record is name, lower left corner and orientation.
set placements {}

# write buffer: two pairs, each facing a shared channel, backs together in the middle
set row_width [expr {4.0 * $write_width + 2.0 * $write_buffer_channel}]
set x [on_grid [expr {($core_left + $core_right - $row_width) / 2.0}] $site_width $core_left]
# The macros' M4 pins sit on the track grid only when the row is on a 2.16 um
# (eight-row) grid, and their pins reach the M5 tracks only at some site offsets
# modulo 8 from the core edge: 5 for a west-facing macro and 4 for an east-facing
# one (west-facing at 0, 4 or 6 and east-facing at 2 left the router without
# access points). Backs closer than the metal spacing inside the macros break it
# on M1 to M3, so the pairs also keep a small gap.
set y [on_grid [expr {$core_bottom + $write_buffer_centre * $core_height - $write_height / 2.0}] [expr {8 * $row_height}] $core_bottom]
foreach name $write_macros orient {MY R0 MY R0} {
  set residue [expr {$orient eq "R0" ? 5 : 4}]
  set site [expr {round(($x - $core_left) / $site_width)}]
  set site [expr {$site + ($residue - $site % 8 + 8) % 8}]
  set x [expr {$core_left + $site * $site_width}]
  lappend placements [list $name $x $y $orient]
  set step [expr {$orient eq "MY" ? $write_width + $write_buffer_channel : $write_width + $macro_back_gap}]
  set x [on_grid [expr {$x + $step + $site_width / 2.0}] $site_width $core_left]
}

# return buffers: flush with the south edge and the outer side, pins towards the centre
set x $core_left
foreach name [lindex $return_macros 0] {
  lappend placements [list $name $x $core_bottom MY]
  set x [on_grid [expr {$x + $return_width + $return_buffer_channel + $site_width / 2.0}] $site_width $core_left]
}
set x [expr {$core_right - $return_width}]
foreach name [lindex $return_macros 1] {
  lappend placements [list $name $x $core_bottom R0]
  set x [on_grid [expr {$x - $return_width - $return_buffer_channel - $site_width / 2.0}] $site_width $core_left]
}

foreach record $placements {
  lassign $record name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# keep-out at each pin edge
set keepout [expr {round($macro_pin_keepout * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach record $placements {
  lassign $record name x y orient
  set inst [$block findInst $name]
  odb::dbBox_create $inst $keepout $halo $keepout $halo
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {$orient eq "R0"} {
    set edge [microns [$box xMin]]
    create_blockage -region [list [expr {$edge - $macro_pin_keepout}] $bottom $edge $top] -inst $name
  } else {
    set edge [microns [$box xMax]]
    create_blockage -region [list $edge $bottom [expr {$edge + $macro_pin_keepout}] $top] -inst $name
  }
}

# pins
proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set split [expr {$north_split * $die_width}]
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [ports_like $pins_north_west] -region top:0-$split
set_io_pin_constraint -pin_names [ports_like $pins_north_east] -region top:$split-$die_width
set_io_pin_constraint -pin_names [ports_like $pins_south_west] -region bottom:0-[expr {$middle - $south_centre_gap}]
set_io_pin_constraint -pin_names [ports_like $pins_south_east] -region bottom:[expr {$middle + $south_centre_gap}]-$die_width
set_io_pin_constraint -pin_names [ports_like $pins_south_centre] -region bottom:[expr {$middle - $south_centre_gap}]-[expr {$middle + $south_centre_gap}]

# The scan ports drive nothing until the chains are stitched, so the pin placer would
# park them anywhere. The west edge is laid out by hand, TAP first from the north.
set west {}
foreach pattern $pins_west {
  lappend west {*}[lsort -dictionary [ports_like [list $pattern]]]
}
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]] getGridY]
set step [expr {$core_height / ([llength $west] + 1)}]
set y [expr {$core_top - $step}]
foreach name $west {
  set track [lindex [lsort -real -index 1 [lmap t $tracks {list $t [expr {abs($t - $y * $dbu)}]}]] 0 0]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 [microns $track]] -force_to_die_boundary
  set y [expr {$y - $step}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Channel 1 takes the mirror image of channel 0's pins about the vertical centre line.
foreach name [ports_like $pins_south_west] {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [expr {$die_width - [microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set tracks_x [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]] getGridX]
  set x [microns [lindex [lsort -real -index 1 [lmap t $tracks_x {list $t [expr {abs($t - $x * $dbu)}]}]] 0 0]]
  set y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  place_pin -pin_name [regsub {^dfi0_} $name dfi1_] -layer $pin_layer_vertical \
    -location [list $x $y] -pin_size [list $width $height]
}

# A speed grade takes every pin, with its layer, shape and status, from the release's layout, so that either
# grade fits the same slot whatever the pin placer would choose for its netlist. The database calls DEF's
# FIXED status LOCKED.
if {$pins_def ne ""} {
  set handle [open $pins_def]
  set text [read $handle]
  close $handle
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {all name layer left bottom right top status x y} [regexp -all -inline -- $pattern $section] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $pins_def has a pin $name that the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus [string map {FIXED LOCKED} $status]
    incr copied
  }
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$copied != $signals} {
    error "floorplan: $copied of $signals signal pins found in $pins_def"
  }
  puts "floorplan: $copied pins as in $pins_def"
}

# scan flip-flops
scan_swap

# Rows stop a full keep-out short of both sides of every macro, so no tap or end cap
# lands under the placement blockage at a pin edge.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_pin_keepout -halo_width_y $macro_halo

report_design_area
write_db $::build_dir/floorplan/penpont_dmc.odb
write_def $::build_dir/floorplan/penpont_dmc.def
