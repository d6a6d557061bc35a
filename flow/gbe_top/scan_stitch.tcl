# Top scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Aim the chain ends at the middle of the scan pin range on the south edge
set bank_master [[ord::get_db] findMaster trie_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set column_x [expr {floor(([$core xMin] / double($dbu) + $::env(WEST_STRIP_UM)) / 0.432 + 1e-6) * 0.432}]
set band_x0 [expr {$column_x + $bank_width - $::env(PASS_BAND_EAST_GAP_UM) - $::env(PASS_BAND_UM)}]
set ::scan_end_point [list [expr {int(($band_x0 - 32.5) * $dbu)}] [$core yMin]]

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# List the flops of a chain from its scan_in pin
proc chain_members { block index } {
  set members {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set last [[$block findBTerm "scan_out\[$index\]"] getNet]
  while { $net ne $last } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" || [llength $members] > 1000 } {
      utl::error FLW 8 "Scan stitch: chain $index breaks after [llength $members] flops."
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

# Move the last flop that feeds no crossing to the end of each chain. A
# crossing's source that also drives scan_out reaches a port in func mode.
set moved 0
set stitched {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  for { set index $first } { $index <= $last } { incr index } {
    lappend stitched $index $clock
  }
}
foreach {index clock} $stitched {
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set members [chain_members $block $index]
  if { ![regexp -- $::env(SCAN_END_AVOID) [[lindex $members end] getName]] } {
    continue
  }
  for { set position [expr {[llength $members] - 2}] } { $position >= 0 } { incr position -1 } {
    if { ![regexp -- $::env(SCAN_END_AVOID) [[lindex $members $position] getName]] } {
      break
    }
  }
  if { $position < 0 } {
    utl::error FLW 9 "Scan stitch: every flop of chain $index feeds a crossing."
  }
  set flop [lindex $members $position]
  set follower [lindex $members [expr {$position + 1}]]
  set before [[$flop findITerm SI] getNet]
  set last_net [$out_term getNet]
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $before
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $last_net
  $out_term disconnect
  $out_term connect [[$flop findITerm QN] getNet]
  puts "Scan stitch: chain $index now ends at [$flop getName]"
  incr moved
}

# Write the chain order again once any chain changed
if { $moved > 0 } {
  set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach {index clock} $stitched {
    set members [chain_members $block $index]
    puts $report_file "chain $index clock $clock length [llength $members]"
    foreach flop $members {
      puts $report_file "  [$flop getName]"
    }
  }
  close $report_file
}
