source flow/settings.tcl
set start_db $::build_dir/floorplan/penpont_dmc.odb
source flow/setup.tcl

proc modulo {value pitch} {
  return [expr {$value - floor($value / $pitch) * $pitch}]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

# The decode, compare and checker logic fills the gap between the two return-buffer
# groups and the band above them up to the write-buffer row. The middle of that band
# is the hot spot, and a bump column runs through it.
set middle [expr {$die_width / 2.0}]
set west_edge 0.0
set east_edge $die_width
set group_top 0.0
set row_bottom $die_height
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $return_buffer_master} {
    set group_top [expr {max($group_top, [microns [$box yMax]])}]
    if {[microns [$box xMax]] < $middle} {
      set west_edge [expr {max($west_edge, [microns [$box xMax]] + $macro_pin_keepout)}]
    } else {
      set east_edge [expr {min($east_edge, [microns [$box xMin]] - $macro_pin_keepout)}]
    }
  } elseif {$name eq $write_buffer_master} {
    set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
  }
}
set hot_x [expr {($west_edge + $east_edge) / 2.0}]
set hot_y [expr {($group_top + $row_bottom) / 2.0}]

# bumps, VDD and VSS alternating in both directions, landings inside the die
# The lowest row sits as far south as its landings allow, because the return buffers
# there draw most of the power. The hot spot must then fall between the two rows.
set half [expr {$bump_size / 2.0}]
set bumps {}
for {set i [expr {-int(floor(($hot_x - $half) / $bump_pitch))}]} {$hot_x + $i * $bump_pitch + $half <= $die_width} {incr i} {
  set x [expr {$hot_x + $i * $bump_pitch}]
  for {set j 0} {$half + $j * $bump_pitch + $half <= $die_height} {incr j} {
    set y [expr {$half + $j * $bump_pitch}]
    lappend bumps [list [expr {($i + $j) % 2 == 0 ? "VSS" : "VDD"}] $x $y]
  }
}
if {$hot_y <= $half || $hot_y >= $half + $bump_pitch} {
  error "pdn: hot spot at y $hot_y is not between the first two bump rows"
}
puts [format "pdn: hot spot at %.2f %.2f um, %d bumps" $hot_x $hot_y [llength $bumps]]

# M8 and M9 straps alternate VDD and VSS, and a VDD strap is centred on the first VDD bump.
set anchor [lsearch -inline -index 0 $bumps VDD]
lassign $m8_strap m8_width m8_pitch
lassign $m9_strap m9_width m9_pitch
set m9_offset [modulo [expr {[lindex $anchor 1] - $m9_width / 2.0 - $core_left}] $m9_pitch]
set m8_offset [modulo [expr {[lindex $anchor 2] - $m8_width / 2.0 - $core_bottom}] $m8_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

# The decode, compare and checker band draws the most power for its area and holds the
# core clock's trunk buffers, so it gets M5 straps at half the pitch.
if {$hot_m5_band > 0} {
  set first [expr {ceil(($hot_x - $hot_m5_band / 2.0 - $core_left - $offset - $pitch / 2.0) / $pitch)}]
  set hot_offset [expr {$offset + $pitch / 2.0 + $first * $pitch}]
  set pairs [expr {int($hot_m5_band / $pitch)}]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $hot_offset \
    -number_of_straps $pairs
  puts [format "pdn: %d M5 strap pairs from %.3f um over the hot spot" $pairs [expr {$core_left + $hot_offset}]]
}
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $upper_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $upper_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grids
# The macros draw most of the power, and their M4 supply stripes are too thin to carry
# it sideways, so dense M5 straps lift every stripe to M6 straps over the macro. The
# halo is left off the north and south edges so that the core straps still reach the
# rails next to those edges.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo 0 $macro_halo 0]
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $macro_m6_strap width spacing pitch offset
add_pdn_stripe -grid macros -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Each landing feeds the M9 straps of its own net under it. The sign-off power analysis
# gets feed points along every such strap, one for each strap width of landing height.
set layer [[ord::get_db_tech] findLayer M9]
set file [open $::build_dir/pdn/power_sources.toml w]
puts $file "# written by flow/pdn.tcl from the bump lattice; signoff/power_sources.toml is its committed copy"
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [microns [$wire yMin]] [microns [$wire yMax]]]
    }
  }
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump name x y
    set under 0
    foreach strap [lsort -unique -real -index 0 $straps] {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) > $half} {
        continue
      }
      for {set feed [expr {$y - $half + $m9_width / 2.0}]} {$feed < $y + $half} {set feed [expr {$feed + $m9_width}]} {
        if {$feed - $m9_width / 2.0 >= $strap_bottom && $feed + $m9_width / 2.0 <= $strap_top} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $feed]
        }
      }
      incr under
    }
    if {$under < 2} {
      error "pdn: $net bump at $x $y covers $under M9 straps"
    }
    puts $file [format "# %s bump at %.3f %.3f um, %d straps" $net $x $y $under]
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

write_db $::build_dir/pdn/penpont_dmc.odb
write_def $::build_dir/pdn/penpont_dmc.def
