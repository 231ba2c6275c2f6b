# usage: tclsh drop_output.tcl TOP PORT NETLIST COPY
# Writes a copy of a flat netlist in which the output PORT of module TOP is an inner wire.
lassign $argv top port source target

set channel [open $source]
set text [read $channel]
close $channel

# module header
if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $text start]} {
  error "$source: no module $top"
}
set first [lindex $start 0]
set last [string first ";" $text $first]
set header [string range $text $first $last]
set count [regsub "\\s*,\\s*$port\\M(?!\\\[)" $header "" header]
if {$count == 0} {
  set count [regsub "\\m$port\\s*,\\s*" $header "" header]
}
if {$count != 1} {
  error "$source: $port is not in the port list of $top"
}

# declaration
set body [string range $text [expr {$last + 1}] end]
set end [string first "endmodule" $body]
set declarations [string range $body 0 [expr {$end - 1}]]
set count [regsub -line "^(\\s*)output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $declarations "\\1wire\\2 $port;" declarations]
if {$count != 1} {
  error "$source: no single output declaration of $port"
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$first - 1}]]$header$declarations[string range $body $end end]"
close $channel
