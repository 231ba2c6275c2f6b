# Buffers, inverters and clock gates are passed, and the inverters counted.
proc trace_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list pin $driver $inversions]
    }
  }
  return [list none "" $inversions]
}

proc clock_source {inst} {
  lassign [trace_net [[$inst findITerm CLK] getNet]] kind object
  if {$kind ne "port"} {
    return ""
  }
  return [$object getName]
}

proc scan_twin {inst} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    return ""
  }
  if {[lsearch -exact $::scan_clocks [clock_source $inst]] < 0} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# The scan flip-flop has two more pins than its plain twin, so the swap makes a new
# instance under the old name rather than changing the master in place.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flip-flops"
}

# A synchronizer's first stage is kept directly ahead of its own second stage, so
# the chain adds no second load to the metastable net and never ends on it.
proc scan_units {flops} {
  set pattern {^(.*)\.%s((?:\\\[[0-9]+\\\])?)$}
  set first_pattern [format $pattern $::sync_first_register]
  set second_pattern [format $pattern $::sync_second_register]
  set seconds {}
  foreach inst $flops {
    if {[regexp $second_pattern [lindex [split [$inst getName] $] 0] -> path index]} {
      dict set seconds "$path$index" $inst
    }
  }
  set paired {}
  set units {}
  foreach inst $flops {
    if {[regexp $first_pattern [lindex [split [$inst getName] $] 0] -> path index] && [dict exists $seconds "$path$index"]} {
      set partner [dict get $seconds "$path$index"]
      dict set paired $inst 1
      dict set paired $partner 1
      lappend units [list $inst $partner]
    }
  }
  foreach inst $flops {
    if {![dict exists $paired $inst]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Rows of flip-flops are read in a serpentine, west to east and back, one band at a
# time, and the sequence is cut into chains of equal length.
proc serpentine {units band} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    set target [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
    if {$done + [llength $chain] >= $target && [llength $chains] < $count - 1} {
      lappend chains $chain
      incr done [llength $chain]
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# The scan outputs are tied low in the RTL. The tie cell goes with the old net.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend groups [clock_source $inst] $inst
    }
  }

  foreach clock [dict keys $groups] {
    if {![dict exists $::scan_chains $clock]} {
      error "scan: scan flip-flops on $clock, which has no chain"
    }
  }

  set index 0
  foreach {clock count} $::scan_chains {
    if {![dict exists $groups $clock]} {
      error "scan: no scan flip-flop on $clock"
    }
    set units [serpentine [scan_units [dict get $groups $clock]] $::scan_band]
    foreach chain [split_chains $units $count] {
      set previous [[$block findBTerm "$::scan_in_port\[$index\]"] getNet]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      drive_port "$::scan_out_port\[$index\]" $previous
      puts "scan chain $index: $clock, [llength $chain] flip-flops"
      incr index
    }
  }
}

# The table is read back from the netlist after repair, which may have put buffers
# and inverters into the chains. A row is inverted when its flip-flop captures the
# complement of the bit held before it, or of scan_in at position 0. The last row of
# a chain is its scan output.
proc scan_table {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "chain position flop clock inverted"
  set index 0
  foreach {clock count} $::scan_chains {
    for {set n 0} {$n < $count} {incr n; incr index} {
      set port "$::scan_out_port\[$index\]"
      set rows {}
      lassign [trace_net [[$block findBTerm $port] getNet]] kind object inversions
      lappend rows [list $port [expr {($inversions + 1) % 2}]]
      while {$kind eq "pin"} {
        set inst [$object getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$object getMTerm] getName] ne "QN"} {
          error "scan: chain $index runs into [$inst getName]"
        }
        lassign [trace_net [[$inst findITerm SI] getNet]] kind object inversions
        set inverted [expr {$kind eq "port" ? $inversions % 2 : ($inversions + 1) % 2}]
        set rows [linsert $rows 0 [list [string map {\\ {}} [$inst getName]] $inverted]]
      }
      if {$kind ne "port" || [$object getName] ne "$::scan_in_port\[$index\]"} {
        error "scan: chain $index does not start at $::scan_in_port\[$index\]"
      }
      set position 0
      foreach row $rows {
        lassign $row name inverted
        puts $file "$index $position $name $clock $inverted"
        incr position
      }
    }
  }
  close $file
}
