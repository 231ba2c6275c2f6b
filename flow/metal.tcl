source flow/settings.tcl
source flow/back_settings.tcl
source flow/scan.tcl
load_stage $::build_dir/respin/final/penpont_dmc.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::build_dir/metal/final
file mkdir $out

# sign-off's func constraints and the respin's own extraction, which matches the sign-off within 5 ps
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::build_dir/respin/final/penpont_dmc.spef

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: the layout has no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "metal: $what is [$inst getName] ([master_of $inst]), not $pattern"
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  return [find_inst [odb_name $name]]
}

# Each net's pins, with their cells' places and masters, so that every net whose pins changed
# is found for rerouting.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [master_of $inst] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc pin_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# the taps of the change, found from the registers that the RTL names

# cleared fields of the log: their next state holds the register while keep is high
set cleared {}
foreach name {u_regbank.log_valid u_regbank.log_channel} {
  lappend cleared [register "${name}\$_DFFE_PP_"]
}
foreach name {u_regbank.log_code u_regbank.log_slot} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend cleared [register "${name}\[$bit\]\$_DFFE_PP_"]
  }
}
set cleared_gates [lmap flop $cleared {driver_of [pin_net $flop D]}]

# keep is the one net that reaches the next-state gate of every cleared field and nothing else
set keep ""
foreach iterm [[lindex $cleared_gates 0] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set reached [lsort -unique [lmap load [loads_of $net] {[$load getInst] getName}]]
  if {$reached eq [lsort -unique [lmap gate $cleared_gates {$gate getName}]]} {
    set keep $net
  }
}
if {$keep eq ""} {
  error "metal: no net holds the ten cleared fields alone"
}

# keep = (not an ERRLOG write) and not valid and not reset: an OA21 whose B input is the last two
set keep_gate [driver_of $keep]
expect_master $keep_gate OA21* "the driver of [$keep getName]"
set keep_base [pin_net $keep_gate B]

# valid of the entry the serializer offers, and its complement from the register's own output
set entry_valid_flop [register {u_cmd_path.u_retry.log_entry[39]$_DFF_P_}]
set entry_valid_n [pin_net $entry_valid_flop QN]

# the core reset as the log's own next state sees it (B2 of the valid register's next-state gate)
set valid_gate [driver_of [pin_net [register {u_regbank.log_valid$_DFFE_PP_}] D]]
expect_master $valid_gate AO32* "the next-state gate of log_valid"
set core_running [pin_net $valid_gate B2]

# the ERRLOG address decode and its complement
set errlog_n [pin_net $keep_gate A1]
set errlog_n_gate [driver_of $errlog_n]
expect_master $errlog_n_gate INV* "the driver of [$errlog_n getName]"
set errlog [pin_net $errlog_n_gate A]

# write data bit 31, through the inverter that its register's output already drives
set data_31_n [pin_net [register {u_regbank.access_data[31]$_DFFE_PP_}] QN]
set data_31 ""
foreach load [loads_of $data_31_n] {
  if {[string match INV* [master_of [$load getInst]]]} {
    set data_31 [pin_net [$load getInst] Y]
  }
}
if {$data_31 eq ""} {
  error "metal: access_data\[31\] drives no inverter"
}

# write data bits 15 to 12 as their registers give them, inverted
set data_n {}
for {set bit 12} {$bit < 16} {incr bit} {
  lappend data_n [pin_net [register "u_regbank.access_data\[$bit\]\$_DFFE_PP_"] QN]
}

# Read data bits 15 to 12 enter the response register's next-state gate: complemented at A2 of an
# OAI22 (the read selects A2 when access is high), or true at A1 of an AO32.
set read_taps {}
for {set bit 12} {$bit < 16} {incr bit} {
  set gate [driver_of [pin_net [register "u_regbank.acknowledge_data\[$bit\]\$_DFFE_PP_"] D]]
  switch -glob [master_of $gate] {
    OAI22* {
      lappend read_taps [list $bit inverted [$gate findITerm A2]]
    }
    AO32* {
      lappend read_taps [list $bit true [$gate findITerm A1]]
    }
    default {
      error "metal: acknowledge_data\[$bit\] has next-state gate [master_of $gate]"
    }
  }
}

# the spare pool
set free_gates {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind eq "flop"} {
    if {[[pin_net $inst D] getName] eq "spare_${cluster}_low"} {
      lappend free_flops $inst
    }
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
    dict lappend free_gates $kind $inst
  }
}
set pool_before {}
foreach kind [dict keys $free_gates] {
  dict set pool_before $kind [llength [dict get $free_gates $kind]]
}
dict set pool_before flop [llength $free_flops]

# The patch as gates of the pool's types. The four sequence registers hold the count itself, so their
# outputs give it inverted (sequence_n). A pin left out stays on its cluster's tie-low net, and "high"
# takes the cluster's tie-high cell.
set nets [dict create keep $keep keep_base $keep_base entry_valid_n $entry_valid_n core_running $core_running \
  errlog $errlog errlog_n $errlog_n data_31 $data_31]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set nets data_n$bit [lindex $data_n $bit]
}

set patch {
  carry_n1      or3   {A entry_valid_n B sequence_n0}
  carry_n2      or3   {A entry_valid_n B sequence_n0 C sequence_n1}
  carry_n3      or5   {A entry_valid_n B sequence_n0 C sequence_n1 D sequence_n2}
  sum0          xor2  {A sequence_n0 B entry_valid_n}
  sum1          xor2  {A sequence_n1 B carry_n1}
  sum2          xor2  {A sequence_n2 B carry_n2}
  sum3          xor2  {A sequence_n3 B carry_n3}
  next0         and2  {A core_running B sum0}
  next1         and2  {A core_running B sum1}
  next2         and2  {A core_running B sum2}
  next3         and2  {A core_running B sum3}
  differ0       xor2  {A data_n0 B sequence_n0}
  differ1       xor2  {A data_n1 B sequence_n1}
  differ2       xor2  {A data_n2 B sequence_n2}
  differ3       xor2  {A data_n3 B sequence_n3}
  stale         or5   {A differ0 B differ1 C differ2 D differ3}
  keep_checked  ao32  {A1 keep_base A2 data_31 A3 stale B1 keep B2 high}
}
foreach tap $read_taps {
  lassign $tap bit polarity iterm
  set index [expr {$bit - 12}]
  dict set nets read$bit [$iterm getNet]
  if {$polarity eq "inverted"} {
    lappend patch read_n_checked$bit oa21 [list A1 errlog_n A2 sequence_n$index B read$bit]
  } else {
    lappend patch sequence_read$bit nor2 [list A errlog_n B sequence_n$index]
    lappend patch read_checked$bit or3 [list A read$bit B sequence_read$bit]
  }
}

# where each patch net goes once it exists: the loads that move onto it
set moves [list keep_checked [loads_of $keep]]
foreach tap $read_taps {
  lassign $tap bit polarity iterm
  lappend moves [expr {$polarity eq "inverted" ? "read_n_checked$bit" : "read_checked$bit"}] [list $iterm]
}

# the sequence registers: spare flip-flops nearest the cleared fields, whose data inputs take next0 to next3
set sx 0.0
set sy 0.0
foreach flop $cleared {
  lassign [centre $flop] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set log_centre [list [expr {$sx / [llength $cleared]}] [expr {$sy / [llength $cleared]}]]
set ranked [lsort -real -index 0 [lmap flop $free_flops {
  lassign [centre $flop] x y
  list [expr {abs($x - [lindex $log_centre 0]) + abs($y - [lindex $log_centre 1])}] $flop
}]]
set sequence_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $ranked $bit 1]
  lappend sequence_flops $flop
  dict set nets sequence_n$bit [pin_net $flop QN]
}
puts [format "metal: log registers centred at %.1f %.1f um" {*}$log_centre]

# patch nets that no existing net carries are made new
foreach {name kind pins} $patch {
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block metal_$name]
  }
}

# Each gate goes to the free spare of its type nearest the cells on its nets (drivers and loads,
# other patch gates once placed), in two rounds, so that a gate placed early moves if its
# neighbours pull it elsewhere.
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && ![string match spare_*_tie* [$inst getName]] && [[$iterm getMTerm] getSigType] ne "POWER"} {
      lappend points [centre $inst]
    }
  }
  return $points
}

proc gate_points {name pins assigned} {
  set points {}
  set members [concat [dict values $pins] [list $name]]
  foreach member $members {
    if {$member eq "high"} {
      continue
    }
    if {[dict exists $assigned $member]} {
      lappend points [centre [dict get $assigned $member]]
    }
    foreach {other kind other_pins} $::patch {
      if {$other ne $name && ($other eq $member || $member in [dict values $other_pins]) && [dict exists $assigned $other]} {
        lappend points [centre [dict get $assigned $other]]
      }
    }
    if {![string match metal_* [[dict get $::nets $member] getName]]} {
      lappend points {*}[net_points [dict get $::nets $member] ""]
    }
  }
  foreach {target loads} $::moves {
    if {$target eq $name} {
      foreach load $loads {
        lappend points [centre [$load getInst]]
      }
    }
  }
  return $points
}

proc cost {inst points} {
  lassign [centre $inst] x y
  set total 0.0
  foreach point $points {
    set total [expr {$total + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
  return $total
}

set assigned {}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set assigned sequence_n$bit [lindex $sequence_flops $bit]
}
for {set round 1} {$round <= 2} {incr round} {
  foreach {name kind pins} $patch {
    if {[dict exists $assigned $name]} {
      dict lappend free_gates $kind [dict get $assigned $name]
      dict unset assigned $name
    }
    set points [gate_points $name $pins $assigned]
    set best ""
    foreach inst [dict get $free_gates $kind] {
      set value [cost $inst $points]
      if {$best eq "" || $value < $best_cost} {
        set best $inst
        set best_cost $value
      }
    }
    if {$best eq ""} {
      error "metal: no free $kind left for $name"
    }
    dict set assigned $name $best
    dict set free_gates $kind [lsearch -all -inline -not -exact [dict get $free_gates $kind] $best]
  }
}

# the cut against the pool: for each gate, the free spares of its type within reach of the centre of
# the cells on its nets, and how far the chosen one lies from that centre
set reach_rows {}
foreach {name kind pins} $patch {
  set points [gate_points $name $pins [dict remove $assigned $name]]
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set within 0
  set taken_kind [lmap {other other_kind other_pins} $patch {expr {$other_kind eq $kind ? [dict get $assigned $other] : [continue]}}]
  foreach inst [concat [dict get $free_gates $kind] $taken_kind] {
    lassign [centre $inst] x y
    if {hypot($x - $cx, $y - $cy) <= $spare_distance} {
      incr within
    }
  }
  lassign [centre [dict get $assigned $name]] x y
  lappend reach_rows [format "%s %s %d %.1f" $name $kind $within [expr {hypot($x - $cx, $y - $cy)}]]
}

# endpoints of the change and their neighbours: the cleared fields (the checked clear), the response
# bits 15 to 12 (read data) and the sequence registers (its next state); the neighbours are every
# other register of the register bank
set changed_ends {}
foreach flop $cleared {
  dict set changed_ends [$flop getName] clear
}
for {set bit 12} {$bit < 16} {incr bit} {
  dict set changed_ends [[register "u_regbank.acknowledge_data\[$bit\]\$_DFFE_PP_"] getName] read_data
}
foreach flop $sequence_flops {
  dict set changed_ends [$flop getName] sequence
}
set neighbour_ends {}
foreach inst [$block getInsts] {
  if {[string match u_regbank.* [$inst getName]] && [string match SDFH* [master_of $inst]] && \
      ![dict exists $changed_ends [$inst getName]]} {
    lappend neighbour_ends [$inst getName]
  }
}

proc end_slack {name kind corner} {
  set pin [get_pins [string map {\\ {}} $name]/D]
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $kind -corner $corner -format end -digits 1
  set report [sta::redirect_string_end]
  if {[regexp -line {/D \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $report -> slack]} {
    return $slack
  }
  # a spare flip-flop's tied data input has no path before the change
  if {[string match spare_* $name] && [string match "*No paths found*" $report]} {
    return none
  }
  error "metal: no $kind path to $name at $corner"
}

# worst slack of each class of endpoint, setup at SS and hold at FF
proc class_slacks {stage} {
  set rows {}
  foreach {kind corner} {max slow min fast} {
    set worst {}
    dict for {name class} $::changed_ends {
      set slack [end_slack $name $kind $corner]
      dict set ::end_figures $stage $kind $name $slack
      if {![dict exists $worst $class]} {
        dict set worst $class none
      }
      if {$slack ne "none" && ([dict get $worst $class] eq "none" || $slack < [dict get $worst $class])} {
        dict set worst $class $slack
      }
    }
    set neighbour {}
    foreach name $::neighbour_ends {
      set slack [end_slack $name $kind $corner]
      if {$neighbour eq "" || $slack < $neighbour} {
        set neighbour $slack
      }
    }
    dict set worst neighbours $neighbour
    foreach class {clear read_data sequence neighbours} {
      lappend rows [format "%s_%s_%s_%s_ps %s" $stage [expr {$kind eq "max" ? "setup" : "hold"}] $corner $class \
        [dict get $worst $class]]
    }
  }
  return $rows
}

proc figures {stage} {
  set found {}
  foreach corner {slow fast} {
    lappend found [format "%s_setup_slack_%s_ps %.1f" $stage $corner [worst_slack -max -corner $corner]]
    lappend found [format "%s_hold_slack_%s_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
  }
  lappend found "${stage}_slew_violations [sta::max_slew_violation_count]"
  lappend found "${stage}_capacitance_violations [sta::max_capacitance_violation_count]"
  return $found
}

set end_figures {}
set before [concat [figures respin] [class_slacks respin]]
puts [join $before \n]
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 1 > $out/setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 > $out/hold_before.txt

# the edit: spares joined to the patch nets, the moved loads, the sequence registers' data inputs
set start_places [cell_places]
set start_pins [pin_snapshot]
global_route -start_incremental

# Spares and their tie nets are kept from repair by dont-touch, which also bars these edits, so it
# is lifted for the edit and set again after it.
proc touchable {insts} {
  set nets {}
  foreach inst $insts {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

set taken {}
set untouched [touchable [concat [dict values $assigned]]]
foreach {name kind pins} $patch {
  set inst [dict get $assigned $name]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  foreach net [list [$block findNet spare_${cluster}_high]] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend untouched $net
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$net eq "high"} {
      $iterm connect [$block findNet spare_${cluster}_high]
    } else {
      $iterm connect [dict get $nets $net]
    }
  }
  set output [$inst findITerm Y]
  $output disconnect
  $output connect [dict get $nets $name]
  lappend taken [list $name $kind [$inst getName] {*}[centre $inst]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $sequence_flops $bit]
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect [dict get $nets next$bit]
  lappend taken [list sequence$bit flop [$flop getName] {*}[centre $flop]]
}
foreach {target loads} $moves {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [dict get $nets $target]
  }
}
foreach inst [dict values $assigned] {
  if {![string match *flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $untouched {
  $net setDoNotTouch 1
}

# nothing that the change bypasses may be left without a load
foreach net [list $keep {*}[lmap tap $read_taps {dict get $nets read[lindex $tap 0]}]] {
  if {![llength [loads_of $net]]} {
    error "metal: [$net getName] drives nothing after the change"
  }
}

# nets whose pins changed lose their wires, and only they are routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "metal: [llength $taken] spares taken, [llength $rerouted] nets to route"

# The mapped patch is timed before detailed routing, on global-route wires with the respin's fitted
# values. A changed path under the floor goes to remapping or to the all-layer fallback.
set metal_setup_floor 5.0
estimate_parasitics -global_routing
set mapped [concat [figures mapped] [class_slacks mapped]]
puts [join $mapped \n]
set mapped_worst [tcl::mathfunc::min {*}[lmap line $mapped {
  expr {[regexp {^mapped_setup_slow_(clear|read_data|sequence)_ps (\S+)} $line -> class slack] ? $slack : [continue]}
}]]
if {$mapped_worst < $metal_setup_floor} {
  puts "metal: a changed path has $mapped_worst ps at SS before routing, below $metal_setup_floor ps"
  exit 1
}

detailed_route -output_drc $out/drc.rpt -verbose 1
set handle [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  write_db $out/unclean.odb
  puts "metal: $markers router violations left, see $out/drc.rpt"
  exit 1
}
set antennas [check_antennas]
if {$antennas > 0} {
  write_db $out/unclean.odb
  puts "metal: $antennas antenna violations"
  exit 1
}

# Extraction drops the router's patches from the session, so the layout is written first.
write_db $out/penpont_dmc.odb
write_def $out/penpont_dmc.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/penpont_dmc.v
scan_table $out/scan_chains.txt
extract_wires $out/penpont_dmc.spef
set after [concat [figures metal] [class_slacks metal]]
puts [join $after \n]
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 1 > $out/setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 > $out/hold_after.txt
foreach {kind corner} {max slow min fast} {
  set pins [lmap name [dict keys $changed_ends] {string cat [string map {\\ {}} $name] /D}]
  report_checks -to [get_pins $pins] -path_delay $kind -corner $corner -group_path_count 30 -endpoint_path_count 1 \
    -digits 1 > $out/changed_[expr {$kind eq "max" ? "setup" : "hold"}].txt
}

# nothing but wires may change: every cell keeps its master, place and orientation
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne [list [master_of $inst] [$inst getLocation] [$inst getOrient]]} {
    incr changed_cells
    puts "metal: cell $name changed"
  }
}
if {$changed_cells || [llength [$block getInsts]] != [dict size $start_places]} {
  puts "metal: cells were added, removed, moved or resized"
  exit 1
}

# records: figures, spares taken, the pool left, each changed endpoint's slack
set pool_after {}
foreach kind [dict keys $free_gates] {
  dict set pool_after $kind [llength [dict get $free_gates $kind]]
}
dict set pool_after flop [expr {[llength $free_flops] - 4}]

set handle [open $out/figures.txt w]
puts $handle [join [concat $before $mapped $after] \n]
puts $handle "spares_taken [llength $taken]"
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "router_violations 0"
puts $handle "antenna_violations 0"
close $handle

set handle [open $out/spares.txt w]
puts $handle "patch kind spare x_um y_um"
foreach row $taken {
  lassign $row name kind spare x y
  puts $handle [format "%s %s %s %.1f %.1f" $name $kind $spare $x $y]
}
puts $handle "\nkind free_before free_after"
foreach kind [lsort [dict keys $pool_before]] {
  puts $handle "$kind [dict get $pool_before $kind] [dict get $pool_after $kind]"
}
close $handle

set handle [open $out/reach.txt w]
puts $handle "patch kind free_in_reach distance_um"
puts $handle [join $reach_rows \n]
close $handle

set handle [open $out/endpoints.txt w]
puts $handle "endpoint class setup_ss_respin setup_ss_mapped setup_ss_metal hold_ff_respin hold_ff_mapped hold_ff_metal"
dict for {name class} $changed_ends {
  set row [list [string map {\\ {}} $name] $class]
  foreach kind {max min} {
    foreach stage {respin mapped metal} {
      lappend row [dict get $end_figures $stage $kind $name]
    }
  }
  puts $handle [join $row]
}
close $handle

set handle [open $out/rerouted.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
