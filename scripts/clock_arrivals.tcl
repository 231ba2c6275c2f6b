# usage: ARRIVALS_DB=DATABASE ARRIVALS_CORNER=SS|TT|FF ARRIVALS_TABLE=FILE, in the place and route tool
source flow/settings.tcl
source flow/back_settings.tcl

set corner $::env(ARRIVALS_CORNER)
set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ARRIVALS_DB)
source $platform_dir/setRC.tcl
fitted_wire_values
set block [ord::get_db_block]

# Extracted wires once the design is routed, estimates before.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_wires [file rootname $::env(ARRIVALS_TABLE)].spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc

# registers on port paths, as the sign-off window counts them
set at_ports {}
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  dict set at_ports [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}

proc latency {pin period} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late < -1e20} {
    return ""
  }
  # A register behind an inverted clock sees its rising edge from the falling one.
  set latency [expr {($early + $late) / 2.0}]
  if {$latency >= $period / 2.0} {
    set latency [expr {$latency - $period / 2.0}]
  }
  return $latency
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}

set table [open $::env(ARRIVALS_TABLE) w]
puts $table "corner clock period_ps kind pin latency_ps slew_ps port"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_full_name [$pin instance]]
    set latency [latency $pin $period]
    if {[string match ICG* [get_property [$pin instance] ref_name]] || $inst in $macros || $latency eq ""} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set port [dict exists $at_ports $inst]
    puts $table [format "%s %s %.1f register %s %.2f %.2f %d" $corner $name $period [get_full_name $pin] $latency $slew $port]
  }
}
set period [get_property [get_clocks clk] period]
foreach inst $macros {
  foreach name $macro_clock_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $inst/$name]]
    set latency [latency $pin $period]
    if {$latency eq ""} {
      error "arrivals: $inst/$name has no clock"
    }
    puts $table [format "%s clk %.1f macro %s/%s %.2f %.2f 0" $corner $period $inst $name $latency [get_property $pin slew_max_rise]]
  }
}
close $table
