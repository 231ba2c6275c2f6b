# usage: IR_DB=DATABASE IR_VCD=DUMP IR_SCOPE=SCOPE IR_SOURCES=TOML IR_OUT=FOLDER, in the place and route tool
# Static drop of VDD and VSS at the typical corner, with the power of the virus run's activity.
source flow/settings.tcl
source flow/back_settings.tcl

set limit_percent 2.4
set supply 0.70
set out $::env(IR_OUT)
file mkdir $out

foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(IR_DB)
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

extract_parasitics -ext_model_file $extraction_rules
write_spef $out/typical.spef
read_spef $out/typical.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# activity of the virus run on the final netlist
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation > $out/annotation.txt
report_power > $out/power.txt
report_power -instances [get_cells *] -digits 9 > $out/instances.txt

# place and power of every instance, for the maps
set handle [open $out/instances.txt]
set table [open $out/instances.csv w]
puts $table "instance,master,x,y,watts"
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
    continue
  }
  set name [string map {\\ {}} [lindex $line 4]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ir: $name of the power report is not in the database"
  }
  set box [$inst getBBox]
  puts $table [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [lindex $line 3]]
}
close $handle
close $table

# feed points of the bump landings, one source a point on the M9 straps
set handle [open $::env(IR_SOURCES)]
set text [read $handle]
close $handle
set failures {}
set figures [open $out/figures.txt w]
set handle [open $out/power.txt]
set power_report [read $handle]
close $handle
set groups 0
foreach {-> group watts} [regexp -all -inline -line {^(Sequential|Combinational|Clock|Macro|Total) +\S+ +\S+ +\S+ +(\S+)} $power_report] {
  puts $figures [format "power_%s_mw %.2f" [string tolower $group] [expr {1000.0 * $watts}]]
  incr groups
}
if {$groups != 5} {
  error "ir: the power report has $groups of its 5 groups"
}
set handle [open $out/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp -line {^vcd +([0-9]+)} $annotation -> annotated] || ![regexp -line {^unannotated +([0-9]+)} $annotation -> unannotated]} {
  error "ir: no annotation counts in $out/annotation.txt"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts $figures [format "annotated_pct %.1f" $share]
if {$share < 95.0} {
  lappend failures [format "only %.1f%% of the pins have activity from the dump" $share]
}
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]\n" $text -> points]} {
    error "ir: no sources for $net in $::env(IR_SOURCES)"
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set file [open $out/$net.vsrc w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $file "$x, $y, [lindex $m9_strap 0], $voltage"
    incr count
  }
  close $file
  if {$count == 0} {
    error "ir: no M9 feed points for $net"
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  file delete $out/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors
  if {[file exists $out/$net.errors] && [file size $out/$net.errors] > 0} {
    lappend failures "$net: the grid check wrote $out/$net.errors"
  }

  # worst drop over every pin, and over standard cells alone
  set handle [open $out/$net.voltage.csv]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir: unexpected header in $out/$net.voltage.csv: $header"
  }
  set worst 0.0
  set worst_cell 0.0
  set worst_place ""
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {1000.0 * abs($voltage - $volts)}]
    incr pins
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      error "ir: $name of the voltage file is not in the database"
    }
    if {![[$inst getMaster] isBlock] && $drop > $worst_cell} {
      set worst_cell $drop
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_place [format "%s at %.1f %.1f um" $name $x $y]
    }
  }
  close $handle
  if {$pins == 0} {
    error "ir: no pins in $out/$net.voltage.csv"
  }
  set percent [expr {100.0 * $worst / (1000.0 * $supply)}]
  puts $figures [format "ir_%s_mv %.2f" [string tolower $net] $worst]
  puts $figures [format "ir_%s_pct %.2f" [string tolower $net] $percent]
  puts $figures [format "ir_%s_cells_mv %.2f" [string tolower $net] $worst_cell]
  puts [format "ir: %s worst %.2f mV (%.2f%%), standard cells %.2f mV, at %s, %d pins" $net $worst $percent $worst_cell $worst_place $pins]
  if {$percent > $limit_percent} {
    lappend failures [format "%s drops %.2f%%, the limit is %.1f%%" $net $percent $limit_percent]
  }
}
close $figures

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "IR FAIL"
  exit 1
}
puts "IR PASS"
