#!/usr/bin/env tclsh
# usage: check_skew.tcl REPORT TABLE...

if {[llength $argv] < 2} {
  puts stderr "usage: check_skew.tcl REPORT TABLE..."
  exit 2
}
set tables [lassign $argv report_file]

# targets, in ps
set core_clock clk
set skew_limit 80.0
set port_share 0.05
set port_least 30.0
set slew_limit 60.0
set slew_corner TT
set corners {SS TT FF}

set failures {}
set summary {}

proc fail {message} {
  lappend ::failures $message
}

# corner, clock, period, kind, pin, latency, slew, port
set rows {}
foreach table $tables {
  set handle [open $table]
  gets $handle header
  if {$header ne "corner clock period_ps kind pin latency_ps slew_ps port"} {
    puts "FAIL $table: not a table of clock arrivals"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 8} {
      puts "FAIL $table: bad row '$line'"
      exit 1
    }
    lappend rows $line
  }
  close $handle
}

set report [open $report_file w]
foreach corner $corners {
  set registers [lsearch -all -inline -index 0 $rows $corner]
  if {![llength $registers]} {
    fail "$corner: no arrivals"
    continue
  }
  set clocks [lsort -unique [lmap row $registers {lindex $row 1}]]
  foreach clock $clocks {
    set pins {}
    set macros {}
    foreach row $registers {
      lassign $row - name row_period kind pin latency slew port
      if {$name ne $clock} {
        continue
      }
      set period $row_period
      if {$kind eq "macro"} {
        lappend macros [list $pin $latency $slew]
      } else {
        lappend pins [list $pin $latency $slew $port]
      }
    }
    if {![llength $pins]} {
      fail "$corner $clock: no register arrivals"
      continue
    }
    set latencies [lmap pin $pins {lindex $pin 1}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$latest - $earliest}]
    set window [expr {max($port_share * $period, $port_least)}]
    set line [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $corner $clock [llength $pins] $earliest $latest $mean $skew]
    puts $report $line
    lappend summary $line
    if {$clock eq $core_clock && $skew > $skew_limit} {
      fail [format "%s %s: skew %.1f ps over the registers, the limit is %.0f ps" $corner $clock $skew $skew_limit]
    }

    # register files
    foreach macro [lsort -index 0 $macros] {
      lassign $macro pin latency slew
      puts $report [format "  macro %s at %.1f ps (%+.1f from the mean), slew %.1f ps" $pin $latency [expr {$latency - $mean}] $slew]
    }

    # registers on port paths
    set worst 0.0
    set outside 0
    set count 0
    foreach entry [lsort -index 0 $pins] {
      lassign $entry pin latency slew port
      if {!$port} {
        continue
      }
      incr count
      set offset [expr {$latency - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      set mark ""
      if {abs($offset) > $window} {
        incr outside
        set mark " outside"
      }
      puts $report [format "  port %s at %.1f ps (%+.1f)%s" $pin $latency $offset $mark]
    }
    set line [format "%s %s: %d port registers, the farthest %.1f ps from the mean, window %.1f ps" \
      $corner $clock $count $worst $window]
    puts $report $line
    lappend summary $line
    if {$outside} {
      fail [format "%s %s: %d port registers lie outside %.1f ps of the mean arrival (farthest %.1f ps)" \
        $corner $clock $outside $window $worst]
    }

    # clock-pin slew
    if {$corner eq $slew_corner} {
      set slews [lmap pin $pins {lindex $pin 2}]
      set sharpest [tcl::mathfunc::max {*}$slews]
      puts $report [format "%s %s: register clock-pin slew at most %.1f ps" $corner $clock $sharpest]
      if {$sharpest > $slew_limit} {
        fail [format "%s %s: a register clock-pin slew of %.1f ps, the limit is %.0f ps" $corner $clock $sharpest $slew_limit]
      }
    }
  }
}
close $report

foreach line $summary {
  puts $line
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "skew check failed"
  exit 1
}
puts "skew check passed"
