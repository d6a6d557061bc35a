# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
set max_length 600

# Place the cells once if the pins were fixed before global placement
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 && [$block getInsts] ne "" && $unplaced == [llength [$block getInsts]] } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Trace a clock net back through gates and buffers to its port
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "ICG*" $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order points along horizontal bands, snaking west and east
proc snake_order { items band } {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $object $x $y]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 4]
  }
  return $ordered
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect scan flops by clock root
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { $root eq "" } {
    utl::error FLW 2 "Scan stitch: no clock port found for [$inst getName]."
  }
  lassign [inst_center $inst] x y
  dict lappend flops_by_clock $root [list $inst $x $y]
}

# Snake over bands whose height suits the flop density
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set all_sinks {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 3 "Scan stitch: clock $clock has no scan flops."
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock
  set band [expr {max(540, int(sqrt(3.0 * $core_area / [llength $flops])))}]
  set ordered [snake_order $flops $band]
  set chains [expr {$last - $first + 1}]

  # Keep two flops a chain near the scan pins where the level gives their
  # place, so that scan_in and scan_out do not cross the die in func mode
  set near_ends {}
  if { [info exists ::scan_end_point] && [llength $ordered] >= 4 * $chains } {
    lassign $::scan_end_point point_x point_y
    set ranked {}
    foreach item $ordered {
      lassign $item inst x y
      if { $sync_pattern ne "" && [regexp -- $sync_pattern [$inst getName]] } {
        continue
      }
      lappend ranked [list [expr {abs($x - $point_x) + abs($y - $point_y)}] $item]
    }
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {2 * $chains - 1}]] {
      lappend near_ends [lindex $entry 1]
    }
    set near_insts [lmap item $near_ends { lindex $item 0 }]
    set remaining {}
    foreach item $ordered {
      if { [lindex $item 0] ni $near_insts } {
        lappend remaining $item
      }
    }
    set ordered $remaining
    set near_ends [snake_order $near_ends 540]
  }
  set per_chain [expr {int(ceil(double([llength $ordered]) / $chains))}]
  # Stitch an overlong chain all the same, so that the layout goes on and the check reports it
  if { $per_chain > $max_length } {
    utl::warn FLW 4 "Scan stitch: $per_chain flops a chain on $clock, over $max_length."
  }

  for { set k $first } { $k <= $last } { incr k } {
    set start [expr {($k - $first) * $per_chain}]
    set members [lrange $ordered $start [expr {$start + $per_chain - 1}]]
    if { $members eq "" } {
      utl::error FLW 5 "Scan stitch: chain $k on $clock is empty."
    }

    # Move a synchronizer first stage away from the chain end
    if { $sync_pattern ne "" } {
      for { set index [expr {[llength $members] - 1}] } { $index >= 0 } { incr index -1 } {
        if { ![regexp -- $sync_pattern [[lindex $members $index 0] getName]] } {
          break
        }
      }
      if { $index < 0 } {
        utl::error FLW 6 "Scan stitch: chain $k holds only synchronizer first stages."
      }
      set tail [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $tail]]
    }
    if { $near_ends ne "" } {
      set end_index [expr {2 * ($k - $first)}]
      set members [concat [list [lindex $near_ends $end_index]] $members [list [lindex $near_ends [expr {$end_index + 1}]]]]
    }

    # Connect scan_in to the first flop
    set in_term [$block findBTerm "scan_in\[$k\]"]
    set net [$in_term getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in_$k"]
      $in_term connect $net
    }

    # Chain QN to SI along the order
    foreach member $members {
      set inst [lindex $member 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
      lappend all_sinks [list [$inst findITerm SE] {*}[lrange $member 1 2]]
    }

    # Take scan_out off its tie and onto the last flop
    set out_term [$block findBTerm "scan_out\[$k\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    if { $old_net ne "NULL" } {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if { [string match "TIE*" [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
          odb::dbInst_destroy $tie
        }
      }
      if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }
    $out_term connect $net

    set names {}
    foreach member $members {
      lappend names [[lindex $member 0] getName]
    }
    puts $report_file "chain $k clock $clock length [llength $members]"
    foreach name $names {
      puts $report_file "  $name"
    }
    puts "Scan stitch: chain $k on $clock, [llength $members] flops"
  }
}
close $report_file
if { [dict size $flops_by_clock] > 0 } {
  utl::error FLW 7 "Scan stitch: scan flops on clocks without chains: [dict keys $flops_by_clock]."
}

# Add the clock gates to the scan_en loads
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  set inst [$iterm getInst]
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend all_sinks [list $iterm {*}[inst_center $inst]]
  }
}

# Build the scan_en tree by location, 24 loads a buffer
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
set sinks [snake_order $all_sinks 10800]
while { [llength $sinks] > 24 } {
  set parents {}
  for { set start 0 } { $start < [llength $sinks] } { incr start 24 } {
    set group [lrange $sinks $start [expr {$start + 23}]]
    set name "scan_en_buffer_${level}_[expr {$start / 24}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_[expr {$start / 24}]"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
  }
  set sinks $parents
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $scan_en_net
}

# Keep the tree through the buffer removal before timing-driven placement
set_dont_touch [get_cells scan_en_buffer_*]
puts "Scan stitch: scan_en tree of $level levels"
