# usage: VIRUS_DEF=DEF VIRUS_SPEF=SPEF VIRUS_ACTIVITY=FILE VIRUS_CLOCKS='PORT ...' VIRUS_OUT=FOLDER, in openroad
source flow/settings.tcl
source flow/back_settings.tcl

set out $::env(VIRUS_OUT)
file mkdir $out/bench $out/open $out/bound

# pin activity of the sign-off's own run of the workload on this layout's netlist
set handle [open $::env(VIRUS_ACTIVITY)]
set lines [split [read -nonewline $handle] \n]
close $handle
# The file ends with the sign-off's own code that applies it, once or more.
set annotation {foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}}
set activity [dict create]
set number 0
foreach line $lines {
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    break
  }
  dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  incr number
}
set rest [join [lrange $lines $number end] \n]
if {$rest eq "" || [string trim [string map [list $annotation ""] $rest]] ne ""} {
  error "virus: $::env(VIRUS_ACTIVITY) line [expr {$number + 1}] is neither a pin activity nor the code that applies them"
}
if {![dict size $activity]} {
  error "virus: $::env(VIRUS_ACTIVITY) holds no pin activity"
}

# The register files' clocked outputs become combinational arcs, as in the sign-off's own power session,
# because the timer sets no slew behind a clocked macro output otherwise.
set libs $typical_libs
foreach lib $macro_libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set copy $out/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational"]
  close $handle
  lappend libs $copy
}
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIRUS_DEF)
read_spef $::env(VIRUS_SPEF)

# Only the ports' drivers and loads are taken from the constraints. A clock defined here would run every
# ungated clock net at its period, whatever the workload does.
set boundary_sdc $::env(VIRUS_BOUNDARY)
set handle [open $boundary_sdc]
set port_lines [regexp -all -inline -line {^set_(?:driving_cell|load|input_transition) .*$} [read $handle]]
close $handle
if {![llength $port_lines]} {
  error "virus: $boundary_sdc sets no port driver or load"
}
foreach line $port_lines {
  eval $line
}

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# bench activity on every pin and input port
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    incr annotated
  }
  if {[$pin net] ne "NULL" && ![$pin is_pwr_gnd]} {
    incr pins
  }
}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[dict exists $activity $name] && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}
if {$annotated < 0.95 * $pins} {
  error "virus: the activity names $annotated of the layout's $pins connected pins, under 95%, so it is of another netlist"
}

# kinds of cell
set kind_of [dict create]
proc kind {inst} {
  set master [get_property $inst ref_name]
  if {![dict exists $::kind_of $master]} {
    set kind logic
    if {[$inst liberty_cell] eq "NULL"} {
      set kind unknown
    } elseif {$master in [list $::write_buffer_master $::return_buffer_master]} {
      set kind macro
    } elseif {[get_property $inst is_buffer]} {
      set kind buffer
    } elseif {[get_property $inst is_inverter]} {
      set kind inverter
    } elseif {[get_property $inst is_clock_gate]} {
      set kind gate
    } elseif {[lsearch [lmap pin [get_pins -of_objects $inst] { get_property [$pin liberty_port] is_register_clock }] 1] >= 0} {
      set kind register
    }
    dict set ::kind_of $master $kind
  }
  dict get $::kind_of $master
}

proc output_pins {inst} {
  get_pins -quiet -of_objects $inst -filter "direction == output"
}

proc net_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  get_pins -quiet -of_objects $net
}

# clock network: buffers, inverters and clock gates from each clock port to the clock pins they drive
set clock_cells [dict create]
set front {}
foreach port $::env(VIRUS_CLOCKS) {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "virus: no net at the clock port $port"
  }
  lappend front {*}[get_pins -quiet -of_objects $net]
}
while {[llength $front]} {
  set next {}
  foreach pin $front {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    if {[kind $inst] ni {buffer inverter gate} || [dict exists $clock_cells [get_full_name $inst]]} continue
    if {[kind $inst] eq "gate" && ![get_property [$pin liberty_port] is_clock]} continue
    dict set clock_cells [get_full_name $inst] $inst
    foreach output [output_pins $inst] {
      lappend next {*}[net_pins $output]
    }
  }
  set front $next
}

proc group {inst} {
  set kind [kind $inst]
  if {$kind eq "macro"} {
    return macro
  }
  if {[dict exists $::clock_cells [get_full_name $inst]]} {
    return clock
  }
  if {$kind eq "register"} {
    return sequential
  }
  return combinational
}

# power of every instance, with totals by part and by group
proc measure {folder} {
  set table [open $folder/instances.tsv w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0 clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      if {[llength [output_pins $inst]]} {
        error "virus: [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty, so its power is not known"
      }
      continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set group [group $inst]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $group \
      $internal $switching $leakage $total] \t]
    foreach {key watts} [list internal $internal switching $switching leakage $leakage total $total $group $total] {
      dict set sums $key [expr {[dict get $sums $key] + $watts}]
    }
  }
  close $table
  set handle [open $folder/power.txt w]
  dict for {key watts} $sums {
    puts $handle [format "%s %.4f" [expr {$key eq "total" ? "power_mw" : "${key}_power_mw"}] [expr {$watts * 1e3}]]
  }
  close $handle
  return [expr {[dict get $sums total] * 1e3}]
}

set bench_mw [measure $out/bench]
puts "virus: bench activity, [format %.3f $bench_mw] mW, $annotated of $pins pins annotated"

# Every clock gate held open. Each net below a gate runs at the rate and duty of the gate's own clock pin,
# and each register there takes its D input every cycle, so its outputs switch as D does.
set changed [dict create]
proc set_net {pin density duty} {
  set pins [net_pins $pin]
  if {![llength $pins]} {
    # an output that drives no net switches alone
    set pins [list $pin]
  }
  foreach other $pins {
    sta::set_power_pin_activity $other $density $duty
    dict set ::changed [activity_name $other] [list $density $duty]
  }
}

proc activity_of {pin} {
  set name [activity_name $pin]
  if {[dict exists $::changed $name]} {
    return [dict get $::changed $name]
  }
  if {[dict exists $::activity $name]} {
    return [dict get $::activity $name]
  }
  return {0 0}
}

set gates {}
foreach inst [dict values $clock_cells] {
  if {[kind $inst] eq "gate"} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "virus: the clock network holds no clock gate"
}

set report [open $out/open/gates.txt w]
set opened [dict create]
set cone_nets [dict create]
foreach gate $gates {
  set clock_pin [lindex [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"] 0]
  set name [activity_name $clock_pin]
  if {![dict exists $activity $name]} {
    error "virus: the clock pin of [get_full_name $gate] has no activity"
  }
  lassign [dict get $activity $name] rate clock_duty
  set registers 0
  set cells 0
  set front [list [list [lindex [output_pins $gate] 0] $clock_duty]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry driver duty
      set_net $driver $rate $duty
      foreach pin [net_pins $driver] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [$pin instance]
        set kind [kind $inst]
        if {$kind in {buffer inverter gate}} {
          incr cells
          set flipped [expr {$kind eq "inverter" ? 1.0 - $duty : $duty}]
          foreach output [output_pins $inst] {
            lappend next [list $output $flipped]
          }
        } elseif {$kind eq "register" && [get_property [$pin liberty_port] is_register_clock]} {
          incr registers
          dict set opened [get_full_name $inst] [list $inst $rate]
        } elseif {$kind eq "macro"} {
          incr cells
        } else {
          error "virus: [get_full_name $pin] ([get_property $inst ref_name]) lies below the clock gate [get_full_name $gate]"
        }
      }
    }
    set front $next
  }
  puts $report "[string map {\\ {}} [get_full_name $gate]] [format %.4g $rate] $cells $registers"
}
close $report

dict for {name entry} $opened {
  lassign $entry inst rate
  set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
  if {[llength $data] != 1} {
    error "virus: the register $name ([get_property $inst ref_name]) has no single D pin"
  }
  set key [activity_name $data]
  if {![dict exists $activity $key]} {
    error "virus: the D pin of $name has no activity"
  }
  lassign [dict get $activity $key] density duty
  set density [expr {min($density, $rate / 2.0)}]
  foreach output [output_pins $inst] {
    switch [get_property $output lib_pin_name] {
      Q {set_net $output $density $duty}
      QN {set_net $output $density [expr {1.0 - $duty}]}
      default {error "virus: the register $name has an output [get_full_name $output] that is neither Q nor QN"}
    }
    set net [get_nets -quiet -of_objects $output]
    if {$net ne ""} {
      dict set cone_nets [get_full_name $net] $net
    }
  }
}

set open_mw [measure $out/open]
puts "virus: every clock gate open, [llength $gates] gates, [dict size $opened] registers, [format %.3f $open_mw] mW"

# logic between the opened registers and the next registers or macros
set cone [dict create]
set front [dict values $cone_nets]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[kind $inst] ni {logic buffer inverter} || [dict exists $cone $name] || [dict exists $clock_cells $name]} continue
      dict set cone $name $inst
      foreach output [output_pins $inst] {
        lappend next {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  set front $next
}
set handle [open $out/open/cone.txt w]
foreach name [dict keys $cone] {
  puts $handle [string map {\\ {}} $name]
}
close $handle
puts "virus: [dict size $cone] logic cells below the opened registers keep the bench's activity"

# That logic keeps the bench's activity above. Here it is raised to a bound instead, in passes until nothing
# rises: without cell delays an output changes at most once for each change at its inputs and at most once a
# core cycle. Registers further on keep the bench's activity.
set core_port [lindex $::env(VIRUS_CLOCKS) 0]
if {![dict exists $activity $core_port]} {
  error "virus: the clock port $core_port has no activity"
}
set cycle_rate [expr {[lindex [dict get $activity $core_port] 0] / 2.0}]
set cells {}
foreach inst [dict values $cone] {
  lappend cells [list [get_pins -of_objects $inst -filter "direction == input"] [output_pins $inst]]
}
# A cone without loops settles within its depth in cells.
set max_passes [expr {[info exists ::env(VIRUS_MAX_PASSES)] ? $::env(VIRUS_MAX_PASSES) : 200}]
set passes 0
set raised 1
while {$raised} {
  if {$passes >= $max_passes} {
    error "virus: the bound did not settle in $max_passes passes"
  }
  set raised 0
  incr passes
  foreach cell $cells {
    lassign $cell inputs outputs
    set sum 0.0
    foreach pin $inputs {
      set sum [expr {$sum + [lindex [activity_of $pin] 0]}]
    }
    set bound [expr {min($sum, $cycle_rate)}]
    foreach output $outputs {
      lassign [activity_of $output] density duty
      if {$bound > 1.001 * $density} {
        set_net $output $bound $duty
        set raised 1
      }
    }
  }
}
set bound_mw [measure $out/bound]
puts "virus: logic below the opened registers at its bound, $passes passes, [format %.3f $bound_mw] mW"
