# Setup misses of a routed layout at the slow corner, and the ends within CLASSES_MARGIN ps of a miss, sorted
# into the classes of the speed-grade plan, with their count, worst slack and logic depth. Run in the router
# with the layout's database, the sign-off's SPEF and the mode's constraints in CLASSES_DB, CLASSES_SPEF and
# CLASSES_SDC, and the table's name in CLASSES_TABLE.
source flow/settings.tcl
source $::env(PNR_HOOKS)/views.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(CLASSES_DB)
read_spef $::env(CLASSES_SPEF)
time_as_signoff
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)

# first match wins: ports, register files, then the units at either end
set classes {
  ports                 {}
  macro                 {}
  history_retry         {u_cmd_path.u_history* u_cmd_path.u_retry*}
  arrival_slots         {u_read_path.g_channel*.u_arrival* u_read_path.u_slots* u_read_path.g_channel*.u_dfi_input*
                         u_read_path.u_deskew*}
  decode_compare_select {u_read_path.u_lockstep* u_read_path.u_dcs* u_read_path.u_line_buffer*
                         u_read_path.g_channel*.u_return_buffer*}
  write_encode          {u_cmd_path.u_write_buffer* u_cmd_path.g_encoder*}
  mirror_host           {u_cmd_path.u_mirror* u_cmd_path.u_host_cmd*}
  registers             {u_regbank* u_ahb_slave* u_mbist* u_tap*}
}

proc on_macro {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    error "path classes: no instance of [get_full_name $pin] in the database"
  }
  return [[$inst getMaster] isBlock]
}

proc class_of {start end} {
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      return ports
    }
  }
  foreach pin [list $start $end] {
    if {[on_macro $pin]} {
      return macro
    }
  }
  foreach pin [list $end $start] {
    set name [get_full_name $pin]
    foreach {class patterns} $::classes {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return $class
        }
      }
    }
  }
  return other
}

set table [dict create]
foreach class [concat [dict keys $classes] other] {
  dict set table $class [list 0 0 Inf 0 0 {}]
}

set margin [expr {[info exists ::env(CLASSES_MARGIN)] ? $::env(CLASSES_MARGIN) : 0}]
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
foreach path_end $ends {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set slack [get_property $path_end slack]

  # cells on the data path, and the logic among them: no buffers or inverters
  set cells {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  set levels 0
  foreach cell $cells {
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      incr levels
    }
  }

  set class [class_of $start $end]
  lassign [dict get $table $class] count near worst depth max_cells example
  if {$slack < 0} {
    incr count
  } else {
    incr near
  }
  if {$slack < $worst} {
    set worst $slack
    set example "[get_full_name $start] -> [get_full_name $end]"
  }
  dict set table $class [list $count $near $worst [expr {max($depth, $levels)}] [expr {max($max_cells, [llength $cells])}] \
    $example]
}

set handle [open $::env(CLASSES_TABLE) w]
puts $handle [format "%-22s %6s %6s %9s %7s %6s  %s" class misses near worst_ps levels cells worst_path]
set total 0
foreach class [dict keys $table] {
  lassign [dict get $table $class] count near worst depth max_cells example
  incr total $count
  set worst_text [expr {$count + $near ? [format %.1f $worst] : "-"}]
  puts $handle [format "%-22s %6d %6d %9s %7d %6d  %s" $class $count $near $worst_text $depth $max_cells $example]
}
puts $handle "all $total misses, near: slack under $margin ps"

# both directions of the history and retry loop, whose skew one direction gains only from the other
foreach {from to} {u_cmd_path.u_history u_cmd_path.u_retry u_cmd_path.u_retry u_cmd_path.u_history} {
  set paths [find_timing_paths -path_delay max -from [get_cells $from.*] -to [get_cells $to.*]]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $handle "loop $from -> $to: worst slack $slack ps"
}
close $handle
puts "path classes: $total setup misses, table in $::env(CLASSES_TABLE)"
