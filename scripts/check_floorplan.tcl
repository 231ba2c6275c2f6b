#!/usr/bin/env tclsh
# usage: check_floorplan.tcl SETTINGS FLOORPLAN_DEF PLACED_DEF SCAN_CHAINS [TREE_DEF]

if {[llength $argv] < 4 || [llength $argv] > 5} {
  puts stderr "usage: check_floorplan.tcl SETTINGS FLOORPLAN_DEF PLACED_DEF SCAN_CHAINS \[TREE_DEF\]"
  exit 2
}
lassign $argv settings_file floorplan_def placed_def chains_file tree_def

# targets
set target_utilization 0.54
set utilization_tolerance 0.01
set target_die {0 0 151.848 116.910}
set die_area_limit 17800.0
set target_ratio 1.3
set ratio_tolerance 0.01
set target_signal_top M7
set target_supply_layers {M8 M9}
set target_chains {clk 15 hclk 1}
set chain_spread 2
set mirror_tolerance 0.05
set centre_tolerance 0.05
set abutment_gap 0.25
set target_sides {
  north {sch_* ahb_* hclk hresetn err_*}
  south {dfi0_* dfi1_* clk rst_n}
  west {tck trst_n tms tdi tdo scan_en scan_in* scan_out*}
}
set target_groups {
  pins_north_west {sch_*}
  pins_north_east {ahb_* hclk hresetn err_*}
  pins_south_west {dfi0_*}
  pins_south_east {dfi1_*}
  pins_south_centre {clk rst_n}
  pins_west {tck trst_n tms tdi tdo scan_en scan_in* scan_out*}
}

set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    return -1
  }
  return $number
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set body [string range $text [string first ";" $text $start]+1 $end]
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[string match "- *" $statement]} {
      lappend statements [string range $statement 2 end]
    }
  }
  return $statements
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc read_def {path} {
  set text [read_file $path]
  set def [dict create]
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
  regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> x1 y1 x2 y2
  dict set def die [list [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
    [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]

  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  foreach {-> site x y orient count} [regexp -all -inline -line {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) (\S+) DO ([0-9]+) BY 1} $text] {
    dict set def site $site
    set left [expr {min($left, $x / double($units))}]
    set bottom [expr {min($bottom, $y / double($units))}]
    dict lappend def rows [list [expr {$x / double($units)}] [expr {$y / double($units)}] $count]
  }
  dict set def row_origin [list $left $bottom]

  set components [dict create]
  foreach statement [section $text COMPONENTS] {
    set name [lindex $statement 0]
    set master [lindex $statement 1]
    set record [dict create master $master]
    if {[regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $statement -> x y orient]} {
      dict set record location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      dict set record orient $orient
    }
    if {[regexp {\+ HALO (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+)} $statement -> l b r t]} {
      dict set record halo [lmap value [list $l $b $r $t] {expr {$value / double($units)}}]
    }
    dict set components [plain $name] $record
  }
  dict set def components $components

  set pins [dict create]
  foreach statement [section $text PINS] {
    set name [plain [lindex $statement 0]]
    set record [dict create layers {} special [string match {*+ SPECIAL*} $statement] direction ""]
    regexp {\+ DIRECTION (\S+)} $statement -> direction
    dict set record direction $direction
    foreach {-> layer} [regexp -all -inline {\+ LAYER (\S+)} $statement] {
      dict lappend record layers $layer
    }
    if {[regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?[0-9]+) (-?[0-9]+) \)} $statement -> x y]} {
      dict set record location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
    dict set pins $name $record
  }
  dict set def pins $pins

  set blockages {}
  foreach statement [section $text BLOCKAGES] {
    if {[regexp {^PLACEMENT.*?\+ COMPONENT (\S+).*RECT \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $statement -> owner x1 y1 x2 y2]} {
      lappend blockages [list [plain $owner] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($units)}}]]
    }
  }
  dict set def blockages $blockages

  set special [dict create]
  foreach statement [section $text SPECIALNETS] {
    set name [lindex $statement 0]
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $statement] {
      dict set special $name $layer 1
    }
  }
  dict set def special $special

  set nets [dict create]
  set terminals [dict create]
  set routed [dict create]
  foreach statement [section $text NETS] {
    set name [plain [lindex $statement 0]]
    set members {}
    foreach {-> owner pin} [regexp -all -inline {\( (\S+) (\S+) \)} $statement] {
      set member [list [plain $owner] $pin]
      lappend members $member
      dict set terminals $member $name
    }
    dict set nets $name $members
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $statement] {
      dict set routed $layer 1
    }
  }
  dict set def nets $nets
  dict set def terminals $terminals
  dict set def routed [dict keys $routed]
  return $def
}

proc read_lef_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    set macro ""
    set pin ""
    foreach line [split [read_file $path] \n] {
      set words [string trim $line]
      switch -regexp -matchvar match -- $words {
        {^(?:MACRO|SITE) (\S+)$} {
          set macro [lindex $match 1]
          set record [dict create block 0 pin_left Inf pin_right -Inf]
        }
        {^SIZE ([0-9.]+) BY ([0-9.]+)} {
          dict set record width [lindex $match 1]
          dict set record height [lindex $match 2]
        }
        {^CLASS BLOCK} {
          dict set record block 1
        }
        {^PIN (\S+)} {
          set pin [lindex $match 1]
          set signal 0
        }
        {^USE SIGNAL} {
          set signal 1
        }
        {^RECT ([0-9.-]+) [0-9.-]+ ([0-9.-]+)} {
          if {$pin ne "" && $signal} {
            dict set record pin_left [expr {min([dict get $record pin_left], [lindex $match 1])}]
            dict set record pin_right [expr {max([dict get $record pin_right], [lindex $match 2])}]
          }
        }
        {^END (\S+)} {
          if {[lindex $match 1] eq $pin} {
            set pin ""
          } elseif {[lindex $match 1] eq $macro} {
            set width [dict get $record width]
            if {[dict get $record pin_right] <= $width / 2.0} {
              dict set record pin_edge west
            } elseif {[dict get $record pin_left] >= $width / 2.0} {
              dict set record pin_edge east
            } else {
              dict set record pin_edge mixed
            }
            dict set cells $macro $record
            set macro ""
          }
        }
      }
    }
  }
  return $cells
}

proc contains {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# settings
source $settings_file

if {[llength $die_area] != 4 || [llength $core_area] != 4} {
  fail "settings: die_area and core_area must each be four numbers"
} else {
  foreach value $die_area target $target_die {
    if {abs($value - $target) > 1e-6} {
      fail "settings: die_area is $die_area, the fixed outline is $target_die"
      break
    }
  }
  lassign $core_area left bottom right top
  if {$left < [lindex $die_area 0] || $bottom < [lindex $die_area 1] || $right > [lindex $die_area 2] || $top > [lindex $die_area 3]} {
    fail "settings: core_area $core_area leaves the die"
  }
}
lassign $signal_layers signal_bottom signal_top
if {$signal_top ne $target_signal_top || [layer_number $signal_bottom] < 1 || [layer_number $signal_bottom] > [layer_number $signal_top]} {
  fail "settings: signal layers are $signal_layers, the target is M1 to $target_signal_top"
}
if {[lindex $clock_layers 1] ne $target_signal_top || [layer_number [lindex $clock_layers 0]] < 1} {
  fail "settings: clock layers are $clock_layers, the target is M1 to $target_signal_top"
}
if {$supply_layers ne $target_supply_layers} {
  fail "settings: supply layers are $supply_layers, the target is $target_supply_layers"
}
if {$scan_chains ne $target_chains} {
  fail "settings: scan chains are $scan_chains, the target is $target_chains"
}
if {$macro_pin_keepout <= 0} {
  fail "settings: no keep-out at the macro pin edges"
}
foreach {group patterns} $target_groups {
  foreach pattern $patterns {
    foreach {other _} $target_groups {
      set listed [expr {[lsearch -exact [set $other] $pattern] >= 0}]
      if {$other eq $group && !$listed} {
        fail "settings: $pattern is missing from $group"
      } elseif {$other ne $group && $listed} {
        fail "settings: $pattern is in $other, the target side is $group"
      }
    }
  }
}

set cells [read_lef_cells [concat $tech_lef $cell_lefs $macro_lefs]]
set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]
lassign [dict get $placed die] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set middle [expr {($die_left + $die_right) / 2.0}]

# outline
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $target_ratio) > $ratio_tolerance} {
  fail [format "outline: die is %.3f x %.3f um, a ratio of %.4f against %.2f" $die_width $die_height $ratio $target_ratio]
}
if {$die_width * $die_height > $die_area_limit} {
  fail [format "outline: die area is %.1f um2, the limit is %.0f um2" [expr {$die_width * $die_height}] $die_area_limit]
}
foreach stage [list floorplan placed] {
  foreach value [dict get [set $stage] die] target $die_area {
    if {abs($value - $target) > 1e-6} {
      fail "outline: the $stage die is [dict get [set $stage] die], the settings give $die_area"
      break
    }
  }
}

# utilization of the netlist and the macros over the rows, taps and fill left out
proc utilization {def cells} {
  global tap_cell
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  set site_width [dict get $cells [dict get $def site] width]
  set site_height [dict get $cells [dict get $def site] height]
  foreach row [dict get $def rows] {
    lassign $row x y count
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x + $count * $site_width)}]
    set top [expr {max($top, $y + $site_height)}]
  }
  set used 0.0
  dict for {name record} [dict get $def components] {
    set master [dict get $record master]
    if {$master eq $tap_cell || [string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    set size [dict get $cells $master]
    set used [expr {$used + [dict get $size width] * [dict get $size height]}]
  }
  return [expr {$used / (($right - $left) * ($top - $bottom))}]
}

set core_left Inf
set core_bottom Inf
set core_right -Inf
set core_top -Inf
foreach row [dict get $floorplan rows] {
  lassign $row x y count
  set core_left [expr {min($core_left, $x)}]
  set core_bottom [expr {min($core_bottom, $y)}]
  set core_right [expr {max($core_right, $x + $count * [dict get $cells [dict get $floorplan site] width])}]
  set core_top [expr {max($core_top, $y + [dict get $cells [dict get $floorplan site] height])}]
}
set measured [utilization $floorplan $cells]
if {abs($measured - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization: %.2f%% of the core at the floorplan, the target is %.2f%% within %.1f points" \
    [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
set placed_utilization [utilization $placed $cells]
set report [format "utilization %.2f%% at the floorplan, %.2f%% after placement and repair" \
  [expr {100 * $measured}] [expr {100 * $placed_utilization}]]
if {$tree_def ne ""} {
  append report [format ", %.2f%% after the clock tree and its repair" [expr {100 * [utilization [read_def $tree_def] $cells]}]]
}
puts "floorplan: $report"

# macros, keep-outs and orientation
set write_buffer {}
set return_west {}
set return_east {}
dict for {name record} [dict get $placed components] {
  set master [dict get $record master]
  if {![dict get $cells $master block]} {
    continue
  }
  set size [dict get $cells $master]
  lassign [dict get $record location] x y
  set width [dict get $size width]
  set height [dict get $size height]
  set orient [dict get $record orient]
  set edge [dict get $size pin_edge]
  if {$orient eq "FN"} {
    set edge [expr {$edge eq "west" ? "east" : $edge eq "east" ? "west" : $edge}]
  } elseif {$orient ne "N"} {
    fail "macro $name: orientation $orient keeps its pins off a vertical edge"
  }
  set pin_x [expr {$edge eq "west" ? $x : $x + $width}]
  set macro [list $name $x $y $width $height $edge]

  if {![dict exists $record halo]} {
    fail "macro $name: no halo"
  } elseif {[lindex [dict get $record halo] 0] <= 0 || [lindex [dict get $record halo] 2] <= 0} {
    fail "macro $name: the halo leaves a vertical edge open"
  }
  set covered 0
  foreach blockage [dict get $placed blockages] {
    lassign $blockage owner x1 y1 x2 y2
    set outward [expr {$edge eq "west" ? abs($x2 - $pin_x) < 1e-6 : abs($x1 - $pin_x) < 1e-6}]
    if {$owner eq $name && $outward && $x2 > $x1 && $y1 <= $y + 1e-6 && $y2 >= $y + $height - 1e-6} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name: no placement blockage along its pin edge"
  }

  if {$master eq $write_buffer_master} {
    lappend write_buffer $macro
  } elseif {$master eq $return_buffer_master} {
    if {$x + $width / 2.0 < $middle} {
      lappend return_west $macro
    } else {
      lappend return_east $macro
    }
  }
}

set write_buffer [lsort -real -index 1 $write_buffer]
if {[llength $write_buffer] != 4} {
  fail "write buffer: [llength $write_buffer] macros, the target is 4"
} else {
  set facing {east west east west}
  foreach macro $write_buffer side $facing {
    if {[lindex $macro 5] ne $side} {
      fail "write buffer: [lindex $macro 0] faces [lindex $macro 5], the design has it face $side"
    }
    if {abs([lindex $macro 2] - [lindex $write_buffer 0 2]) > 1e-6} {
      fail "write buffer: [lindex $macro 0] is out of the row"
    }
  }
  lassign [lindex $write_buffer 1] -> x1 - width1
  lassign [lindex $write_buffer 2] -> x2
  if {$x2 - ($x1 + $width1) > $abutment_gap} {
    fail "write buffer: the two pairs do not stand back to back"
  }
  lassign [lindex $write_buffer 0] -> left
  lassign [lindex $write_buffer 3] -> right - width
  set centre [expr {($left + $right + $width) / 2.0}]
  if {abs($centre - $middle) > $centre_tolerance * $die_width} {
    fail [format "write buffer: row centre at %.2f um, the die centre is %.2f um" $centre $middle]
  }
  set row_middle [expr {[lindex $write_buffer 0 2] + [lindex $write_buffer 0 4] / 2.0}]
  if {$row_middle <= ($core_bottom + $core_top) / 2.0} {
    fail "write buffer: the row lies in the lower half"
  }
}

foreach group {return_west return_east} side {east west} {
  set macros [set $group]
  if {[llength $macros] != 3} {
    fail "return buffer: [llength $macros] macros on the [lindex [split $group _] 1] side, the target is 3"
    continue
  }
  foreach macro $macros {
    lassign $macro name x y width height edge
    if {$edge ne $side} {
      fail "return buffer: $name faces $edge, away from the die centre"
    }
    if {abs($y - $core_bottom) > 1e-6} {
      fail "return buffer: $name does not stand on the south core edge"
    }
  }
  set ordered [lsort -real -index 1 $macros]
  if {$side eq "east" && abs([lindex $ordered 0 1] - $core_left) > 1e-6} {
    fail "return buffer: the west group is not flush with the west core edge"
  }
  if {$side eq "west" && abs([lindex $ordered end 1] + [lindex $ordered end 3] - $core_right) > 1e-6} {
    fail "return buffer: the east group is not flush with the east core edge"
  }
}

# pins
set edges [dict create]
dict for {name record} [dict get $placed pins] {
  if {[dict get $record special]} {
    foreach layer [dict get $record layers] {
      if {[lsearch -exact $target_supply_layers $layer] < 0} {
        fail "pins: supply pin $name on $layer"
      }
    }
    continue
  }
  foreach layer [dict get $record layers] {
    if {[layer_number $layer] > [layer_number $target_signal_top]} {
      fail "pins: $name on $layer, above $target_signal_top"
    }
  }
  lassign [dict get $record location] x y
  set side [expr {abs($y - $die_top) < 1.0 ? "north" : abs($y - $die_bottom) < 1.0 ? "south" : abs($x - $die_left) < 1.0 ? "west" : abs($x - $die_right) < 1.0 ? "east" : "inside"}]
  dict set edges $name [list $side $x $y [dict get $record layers]]
  set expected ""
  foreach {target patterns} $target_sides {
    if {[contains $patterns $name]} {
      set expected $target
    }
  }
  if {$expected eq ""} {
    fail "pins: $name has no target side"
  } elseif {$side ne $expected} {
    fail "pins: $name is on the $side edge, the target is $expected"
  }
}

set scheduler_east -Inf
set fabric_west Inf
set channel0_east -Inf
set channel1_west Inf
dict for {name edge} $edges {
  lassign $edge side x y layers
  if {[string match sch_* $name]} {
    set scheduler_east [expr {max($scheduler_east, $x)}]
  } elseif {[contains {ahb_* hclk hresetn err_*} $name]} {
    set fabric_west [expr {min($fabric_west, $x)}]
    if {$x <= $middle} {
      fail "pins: $name lies in the west half"
    }
  } elseif {[string match dfi0_* $name]} {
    set channel0_east [expr {max($channel0_east, $x)}]
    if {$x >= $middle} {
      fail "pins: $name lies in the east half"
    }
    set mirror [regsub {^dfi0_} $name dfi1_]
    if {![dict exists $edges $mirror]} {
      fail "pins: $name has no mirror $mirror"
      continue
    }
    lassign [dict get $edges $mirror] mirror_side mirror_x mirror_y mirror_layers
    if {abs($mirror_x - ($die_left + $die_right - $x)) > $mirror_tolerance || abs($mirror_y - $y) > 1e-6 || $mirror_layers ne $layers} {
      fail [format "pins: %s at %.3f um is no mirror of %s at %.3f um" $mirror $mirror_x $name $x]
    }
  } elseif {[string match dfi1_* $name]} {
    set channel1_west [expr {min($channel1_west, $x)}]
    if {$x <= $middle} {
      fail "pins: $name lies in the west half"
    }
  }
}
if {$scheduler_east >= $fabric_west} {
  fail "pins: scheduler pins reach east of the AHB and error pins"
}
foreach name {clk rst_n} {
  if {![dict exists $edges $name]} {
    fail "pins: $name missing"
    continue
  }
  set x [lindex [dict get $edges $name] 1]
  if {abs($x - $middle) > $centre_tolerance * $die_width || $x <= $channel0_east || $x >= $channel1_west} {
    fail [format "pins: %s at %.3f um is not between the channels at the centre" $name $x]
  }
}

# routing layers
foreach layer [dict get $placed routed] {
  if {[layer_number $layer] > [layer_number $target_signal_top]} {
    fail "routing: signal wire on $layer"
  }
}
dict for {net layers} [dict get $placed special] {
  foreach layer [dict keys $layers] {
    if {[lsearch -exact $target_supply_layers $layer] >= 0 && $net ni {VDD VSS}} {
      fail "routing: $net on $layer"
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $target_supply_layers {
    if {![dict exists [dict get $placed special] $net $layer]} {
      fail "routing: no $net straps on $layer"
    }
  }
}

# scan chains
proc driver {def net} {
  foreach member [dict get $def nets $net] {
    lassign $member owner pin
    if {$owner eq "PIN"} {
      if {[dict get $def pins $pin direction] eq "INPUT"} {
        return $member
      }
    } elseif {$pin in {Y QN GCLK}} {
      return $member
    }
  }
  return ""
}

proc trace_back {def member} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $def terminals $member]} {
      return [list "" $inversions]
    }
    set source [driver $def [dict get $def terminals $member]]
    if {$source eq ""} {
      return [list "" $inversions]
    }
    lassign $source owner pin
    if {$owner eq "PIN"} {
      return [list $source $inversions]
    }
    set master [dict get $def components $owner master]
    if {$pin eq "Y" && [contains {BUF* HB*} $master]} {
      set member [list $owner A]
    } elseif {$pin eq "Y" && [contains {INV* CKINV*} $master]} {
      set member [list $owner A]
      incr inversions
    } elseif {$pin eq "GCLK" && [string match ICG* $master]} {
      set member [list $owner CLK]
    } else {
      return [list $source $inversions]
    }
  }
  return [list "" $inversions]
}

set chains [dict create]
foreach line [lrange [split [string trim [read_file $chains_file]] \n] 1 end] {
  lassign $line chain position name clock inverted
  dict lappend chains $chain [list $position $name $clock $inverted]
}
set expected_count 0
foreach {clock count} $target_chains {
  incr expected_count $count
}
if {[dict size $chains] != $expected_count} {
  fail "scan: [dict size $chains] chains, the target is $expected_count"
}
set first_stage {^(.*)\.first(\[[0-9]+\])?$}
set listed [dict create]
set lengths [dict create]
set index 0
foreach {clock count} $target_chains {
  for {set n 0} {$n < $count} {incr n; incr index} {
    if {![dict exists $chains $index]} {
      fail "scan: chain $index missing"
      continue
    }
    set entries [lsort -integer -index 0 [dict get $chains $index]]
    set output [lindex $entries end]
    set flops [lrange $entries 0 end-1]
    dict lappend lengths $clock [llength $flops]
    set previous [list PIN "scan_in\[$index\]"]
    foreach entry $flops {
      lassign $entry position flop flop_clock inverted
      dict set listed $flop 1
      if {$flop_clock ne $clock} {
        fail "scan: chain $index lists $flop on $flop_clock"
      }
      if {![dict exists $placed components $flop] || ![string match SDFH* [dict get $placed components $flop master]]} {
        fail "scan: chain $index lists $flop, which is no placed scan flip-flop"
        continue
      }
      set root [lindex [trace_back $placed [list $flop CLK]] 0]
      if {$root ne [list PIN $clock]} {
        fail "scan: $flop in chain $index is clocked from [lindex $root 1], not $clock"
      }
      lassign [trace_back $placed [list $flop SI]] source inversions
      set expected [expr {[lindex $previous 0] eq "PIN" ? $inversions % 2 : ($inversions + 1) % 2}]
      if {$source ne $previous} {
        fail "scan: $flop in chain $index shifts from $source, not $previous"
      } elseif {$inverted != $expected} {
        fail "scan: $flop in chain $index is listed with the wrong polarity"
      }
      set previous [list $flop QN]
    }
    lassign $output position port - inverted
    lassign [trace_back $placed [list PIN $port]] source inversions
    if {$port ne "scan_out\[$index\]" || $source ne $previous} {
      fail "scan: $port comes from $source, not the last flip-flop of chain $index"
    } elseif {$inverted != ($inversions + 1) % 2} {
      fail "scan: $port is listed with the wrong polarity"
    }
    set last [lindex $flops end 1]
    if {[regexp $first_stage [lindex [split $last $] 0]]} {
      fail "scan: chain $index ends on the synchronizer first stage $last"
    }
    foreach entry $flops next [lrange $flops 1 end] {
      if {[regexp $first_stage [lindex [split [lindex $entry 1] $] 0] -> path bit]} {
        if {[lindex [split [lindex $next 1] $] 0] ne "$path.second$bit"} {
          fail "scan: [lindex $entry 1] is not followed by its own second stage"
        }
      }
    }
  }
}
dict for {clock counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > $chain_spread} {
    fail "scan: the $clock chains hold [lindex $counts 0] to [lindex $counts end] flip-flops"
  }
}
dict for {name record} [dict get $placed components] {
  if {[string match SDFH* [dict get $record master]] && ![dict exists $listed $name]} {
    fail "scan: $name is in no chain"
  }
}

# verdict
puts [format "floorplan: die %.3f x %.3f um (ratio %.4f), core utilization %.2f%% at the floorplan, %d macros, %d pins, %d chains" \
  $die_width $die_height $ratio [expr {100 * $measured}] [expr {[llength $write_buffer] + [llength $return_west] + [llength $return_east]}] \
  [dict size $edges] [dict size $chains]]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "FAIL and [expr {[llength $failures] - 50}] more"
  }
  puts "floorplan check failed"
  exit 1
}
puts "floorplan check passed"
