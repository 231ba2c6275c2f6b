# Timing repair may move a load from a port buffer's output onto the port's own net, which
# leaves logic at the port without a buffer. The nets between ports and their buffers are
# kept from repair.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept port nets kept from repair"
