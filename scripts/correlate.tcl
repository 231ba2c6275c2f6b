# Worst setup and hold slack of a routed layout at one corner, with one kind of parasitics, appended as a line
# to CORRELATE_TABLE. Run in the router with CORRELATE_DB, CORRELATE_CORNER (SS, TT or FF), CORRELATE_PARASITICS
# (router, open, global or spef:PATH: the router's own extraction, the open extractor's, the global-route
# estimate or a given SPEF), CORRELATE_SDC and CORRELATE_RC (platform, or fitted for the wire values of the
# settings in FLOW_GRADE_SETTINGS).
source flow/settings.tcl
source flow/back_settings.tcl
source $::env(PNR_HOOKS)/views.tcl

set corner $::env(CORRELATE_CORNER)
if {$corner ni {SS TT FF}} {
  error "correlate: corner $corner is none of SS, TT and FF"
}
set parasitics $::env(CORRELATE_PARASITICS)
set rc_label $::env(CORRELATE_RC)
if {$rc_label ni {platform fitted}} {
  error "correlate: wire values $rc_label are neither platform nor fitted"
}
if {$rc_label eq "fitted" && ![info exists fitted_layers]} {
  error "correlate: the settings hold no fitted wire values"
}
set table $::env(CORRELATE_TABLE)

# one corner per session: its own cell views, and the register files' single view
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CORRELATE_DB)

# wire values as the routing stage sets them
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
if {$rc_label eq "fitted"} {
  fitted_wire_values
}
time_as_signoff

# The SDC places the port budgets at the mean clock arrival, which needs the wires, and the reduced
# nets are kept from then on. So the parasitics are loaded before the SDC and again after it, as
# the sign-off does.
set spef [file join [file dirname $table] ${parasitics}_[string tolower $corner].spef]
proc load_parasitics {first} {
  global parasitics spef
  if {$parasitics in {router open}} {
    if {$first} {
      set ::open_extraction [expr {$parasitics eq "open"}]
      extract_wires $spef
    } else {
      read_spef $spef
    }
  } elseif {$parasitics eq "global"} {
    if {$first} {
      set guided 0
      foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
          incr guided
          break
        }
      }
      if {!$guided} {
        global_route
      }
    }
    estimate_parasitics -global_routing
  } elseif {[string match spef:* $parasitics]} {
    read_spef [string range $parasitics 5 end]
  } else {
    error "correlate: parasitics $parasitics are none of router, open, global and spef:PATH"
  }
}
load_parasitics 1

set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_parasitics 0

# worst slack and its end
set found {}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "correlate: no $side path"
  }
  set path [lindex $paths 0]
  set slack [worst_slack -$side]
  set end [get_full_name [get_property $path endpoint]]
  lappend found [format %.1f $slack] $end
  puts [format "correlate: %s %s %s worst %s slack %.1f ps at %s" $corner $parasitics $rc_label \
    [expr {$side eq "max" ? "setup" : "hold"}] $slack $end]
}
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

set label [expr {[string match spef:* $parasitics] ? "spef" : $parasitics}]
set new [expr {![file exists $table]}]
set handle [open $table a]
if {$new} {
  puts $handle [format "%-6s %-8s %-12s %9s %9s  %s" corner wires rc setup_ps hold_ps "setup_end hold_end"]
}
lassign $found setup setup_end hold hold_end
puts $handle [format "%-6s %-8s %-12s %9s %9s  %s %s" $corner $label $rc_label $setup $hold $setup_end $hold_end]
close $handle
