#!/usr/bin/env tclsh
# usage: check_layout.tcl SETTINGS FLOORPLAN_DEF FINAL_DEF SCAN_CHAINS

if {[llength $argv] != 4} {
  puts stderr "usage: check_layout.tcl SETTINGS FLOORPLAN_DEF FINAL_DEF SCAN_CHAINS"
  exit 2
}
lassign $argv settings_file floorplan_def final_def chains_file

# targets
set slvt_limit 0.25
set filler_pattern {FILLER*}

set failures {}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# cell sizes from the LEFs that the settings name
source $settings_file
set sizes [dict create]
foreach path [concat $tech_lef $cell_lefs $macro_lefs] {
  set name ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^\s*(?:MACRO|SITE)\s+(\S+)} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $name [list $width $height]
      set name ""
    }
  }
}

# components and rows of the final layout
set text [read_file $final_def]
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units] ||
    ![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> x1 y1 x2 y2]} {
  puts "FAIL layout: $final_def has no units or die area"
  exit 1
}
set die_width [expr {($x2 - $x1) / double($units)}]
set die_height [expr {($y2 - $y1) / double($units)}]

# Rows stop at the macro halos, so the core is the box around all rows.
set core_left Inf
set core_bottom Inf
set core_right -Inf
set core_top -Inf
foreach {-> site x y count} [regexp -all -inline -line {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY 1} $text] {
  lassign [dict get $sizes $site] width height
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  set core_left [expr {min($core_left, $x)}]
  set core_bottom [expr {min($core_bottom, $y)}]
  set core_right [expr {max($core_right, $x + $count * $width)}]
  set core_top [expr {max($core_top, $y + $height)}]
}
set core_area [expr {$core_right > $core_left ? ($core_right - $core_left) * ($core_top - $core_bottom) : 0}]

set start [string first "\nCOMPONENTS " $text]
set end [string first "\nEND COMPONENTS" $text]
set cells 0
set slvt 0
set cell_area 0.0
set used_area 0.0
foreach statement [split [string range $text $start $end] ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
    continue
  }
  if {[string match $filler_pattern $master]} {
    continue
  }
  if {![dict exists $sizes $master]} {
    lappend failures "layout: $name is a $master, which no LEF holds"
    continue
  }
  lassign [dict get $sizes $master] width height
  set area [expr {$width * $height}]
  set used_area [expr {$used_area + $area}]
  if {$master in [list $write_buffer_master $return_buffer_master $tap_cell]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $master]} {
    incr slvt
  }
}

if {$cells == 0 || $core_area == 0} {
  puts "FAIL layout: no cells or no rows in $final_def"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set utilization [expr {$used_area / $core_area}]
puts [format "layout: die %.3f x %.3f um (ratio %.4f), %d cells of %.1f um2, utilization %.2f%% with taps and macros, SLVT %.2f%% of the cells" \
  $die_width $die_height [expr {$die_width / $die_height}] $cells $cell_area [expr {100 * $utilization}] [expr {100 * $share}]]
if {$share > $slvt_limit} {
  lappend failures [format "layout: SLVT cells are %.1f%% of the cells, the limit is %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# outline, pin sides, macros, routing layers and chains, as at the floorplan
set floorplan_check [file join [file dirname [info script]] check_floorplan.tcl]
set status [catch {exec tclsh $floorplan_check $settings_file $floorplan_def $final_def $chains_file 2>@1} output]
puts [regsub {\n?child process exited abnormally$} $output {}]
if {$status} {
  lappend failures "layout: the floorplan check fails on the final layout"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "layout check failed"
  exit 1
}
puts "layout check passed"
