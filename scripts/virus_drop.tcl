# usage: VIRUS_DEF=DEF VIRUS_SOURCES=TOML VIRUS_POWER=FOLDER VIRUS_OUT=FOLDER VIRUS_LOADS='NAME ...' [VIRUS_SCALE=FACTOR],
# in openroad
source flow/settings.tcl
source flow/back_settings.tcl

set out $::env(VIRUS_OUT)
file mkdir $out
set scale [expr {[info exists ::env(VIRUS_SCALE)] ? $::env(VIRUS_SCALE) : 1.0}]
if {![string is double -strict $scale] || $scale <= 0} {
  error "virus: the load scale $scale is no number above zero"
}

# supply of the typical corner, from its Liberty
set handle [open [lindex $typical_libs 0] rb]
set text [read $handle]
close $handle
if {[string match *.gz [lindex $typical_libs 0]]} {
  set text [zlib gunzip $text]
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  error "virus: [lindex $typical_libs 0] gives no nominal voltage"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIRUS_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The technology LEF gives no layer any resistance. These are the sign-off's kit values, in ohms a
# square and ohms a cut, with M8 and M9 taken as M7 because the kit has none for them.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# rails and their feed points, each a 2 um square on the top supply layer
set top_layer [lindex $supply_layers end]
set handle [open $::env(VIRUS_SOURCES)]
set text [read $handle]
close $handle
set rails {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {set volts $supply}
    GROUND {set volts 0.0}
    default continue
  }
  set name [$net getName]
  set_pdnsim_net_voltage -net $name -voltage $volts
  if {![regexp -line "^sources\\.$name = \\\[(.*)\\\]\$" $text -> points]} {
    error "virus: $::env(VIRUS_SOURCES) has no feed points for $name"
  }
  set file $out/$name.vsrc
  set handle [open $file w]
  set count 0
  foreach point [regexp -all -inline {\[[^\[\]]*\]} $points] {
    if {![regexp {^\["(\w+)", ([0-9.]+), ([0-9.]+)\]$} $point -> layer x y] || $layer ne $top_layer} {
      error "virus: $::env(VIRUS_SOURCES): $point is not a feed point on $top_layer"
    }
    puts $handle "$x, $y, 2.0, $volts"
    incr count
  }
  close $handle
  if {!$count} {
    error "virus: $::env(VIRUS_SOURCES) has no feed points for $name"
  }
  lappend rails $name $file
  puts "virus: $name at $volts V, fed at $count points"
}
if {[llength $rails] != 4} {
  error "virus: the layout has [expr {[llength $rails] / 2}] supply nets, not one power and one ground"
}

# instances by the names that the power table uses
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

foreach load $::env(VIRUS_LOADS) {
  set table $::env(VIRUS_POWER)/$load/instances.tsv
  set handle [open $table]
  gets $handle header
  if {[lrange [split $header \t] 0 2] ne {instance cell group} || [lindex [split $header \t] end] ne "total_w"} {
    error "virus: $table has no header of instance, cell, group and total_w"
  }
  set total 0.0
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {[llength $fields] != 7 || ![string is double -strict $watts] || ![dict exists $instances $name]} {
      error "virus: $table: no instance of the layout, or no power, in: $line"
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] [expr {$watts * $scale}]
    set total [expr {$total + $watts * $scale}]
    incr count
  }
  close $handle
  file mkdir $out/$load
  puts "virus: $load, $count instances, [format %.3f [expr {$total * 1e3}]] mW"
  foreach {name file} $rails {
    analyze_power_grid -net $name -vsrc $file -voltage_file $out/$load/$name.voltage.csv
  }
}
