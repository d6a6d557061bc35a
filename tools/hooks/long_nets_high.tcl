# Long top nets on the upper layers

# Pad only the ends that miss the hold margin
source [file join [file dirname [info script]] hold_missed_only.tcl]

# Keep every signal net that spans more than 80 um of the die on M4 to M7.
# Left to choose, the router takes some of them round the partitions on the
# resistive lower layers, where a scan or pass wire loses 200 ps.
set block [ord::get_db_block]
set long_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set box [$net getTermBBox]
  if { [expr {max([$box dx], [$box dy])}] > 80 * [$block getDbUnitsPerMicron] } {
    lappend long_nets [$net getName]
  }
}
set_net_routing -layers M4-M7 [get_nets $long_nets]
puts "Long nets on M4 to M7: [llength $long_nets]"
