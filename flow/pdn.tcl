set start_db build/floorplan/penpont_dmc.odb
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

# The decode, compare and checker logic sits between the two return-buffer groups
# and below the write-buffer row. Its centre sets the bump lattice.
set middle [expr {$die_width / 2.0}]
set west_edge 0.0
set east_edge $die_width
set row_bottom $die_height
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq $return_buffer_master} {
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
set hot_y [expr {($core_bottom + $row_bottom) / 2.0}]

# bumps, VDD and VSS alternating in both directions, landings inside the die
set half [expr {$bump_size / 2.0}]
set first_x [expr {$hot_x - $bump_pitch / 2.0}]
set bumps {}
for {set i [expr {-int(ceil($first_x / $bump_pitch))}]} {$first_x + $i * $bump_pitch + $half <= $die_width} {incr i} {
  set x [expr {$first_x + $i * $bump_pitch}]
  for {set j [expr {-int(ceil($hot_y / $bump_pitch))}]} {$hot_y + $j * $bump_pitch + $half <= $die_height} {incr j} {
    set y [expr {$hot_y + $j * $bump_pitch}]
    if {$x - $half < 0 || $y - $half < 0} {
      continue
    }
    lappend bumps [list [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] $x $y]
  }
}
puts [format "pdn: hot spot at %.2f %.2f um, %d bumps" $hot_x $hot_y [llength $bumps]]

# Each landing covers two straps of its own net on M8 and M9: VDD straps run a quarter
# strap pitch to one side of the VDD bump centres and VSS straps to the other side.
set anchor [lindex [lsearch -inline -index 0 $bumps VDD] 1]
set anchor_y [lindex [lsearch -inline -index 0 $bumps VDD] 2]
lassign $m8_strap m8_width m8_pitch
lassign $m9_strap m9_width m9_pitch
set m9_offset [modulo [expr {$anchor - $m9_pitch / 4.0 - $core_left}] $m9_pitch]
set m8_offset [modulo [expr {$anchor_y - $m8_pitch / 4.0 - $core_bottom}] $m8_pitch]
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro supply pins on M4 meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Each landing feeds the M9 straps under it, so the sign-off power analysis gets
# five feed points along every such strap, spread over the landing.
set layer [[ord::get_db_tech] findLayer M9]
set file [open build/pdn/power_sources.toml w]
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
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump name x y
    set under 0
    foreach strap [lsort -unique -real $straps] {
      if {abs($strap - $x) > $half} {
        continue
      }
      foreach step {-0.4 -0.2 0.0 0.2 0.4} {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step * $bump_size}]]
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

write_db build/pdn/penpont_dmc.odb
write_def build/pdn/penpont_dmc.def
