# Pass wire drivers

# Drive each pass wire from a strong inverter in its sending stage, placed
# under the wire's loads, and repeat it once in the middle channel. Unrepeated,
# a 300 um wire on M7 reached the other stage with up to 0.54 ns of slew at
# SS, over the 0.32 ns limit. Repeaters in the two outer channels, one a wire
# in each, crowded the M6 tracks along the channel edges with their via
# stacks and kept detailed routing from converging.
set block [ord::get_db_block]
set db [ord::get_db]
set strong [$db findMaster INVx8_ASAP7_75t_R]

# Collect the loads of a net behind any chain of buffers outside the
# receiving stage
proc buffered_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && [$inst getRegion] ne $::pass_target && ![$inst isDoNotTouch]
        && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0 } {
      set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Remove the buffers of such a chain and return its loads
proc collapse_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && [$inst getRegion] ne $::pass_target && ![$inst isDoNotTouch]
        && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0 } {
      set next [[$inst findITerm Y] getNet]
      set loads [concat $loads [collapse_buffers $next]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the inverters of each stage whose nets reach the other stage
set wires {}
set drivers {}
foreach {from to} {south_pass north_pass north_pass south_pass} {
  set targets [$block findRegion $to]
  set ::pass_target $targets
  set inverters {}
  foreach inst [[$block findRegion $from] getRegionInsts] {
    if { [string match "INV*" [[$inst getMaster] getName]] } {
      lappend inverters [$inst getName]
    }
  }
  foreach name $inverters {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set reaches 0
    foreach load [buffered_loads $net] {
      if { [[$load getInst] getRegion] eq $targets } {
        set reaches 1
      }
    }
    if { !$reaches } {
      continue
    }
    foreach load [collapse_buffers $net] {
      $load disconnect
      $load connect $net
    }
    $inst swapMaster $strong
    lappend wires [$net getName]
    lappend drivers $inst

    # Stand the driver under its loads, so that the wire climbs the band
    # straight and the jog stays on the short net from its own flop
    set sum_x 0
    set count 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] getRegion] eq $targets } {
        incr sum_x [lindex [[$iterm getInst] getLocation] 0]
        incr count
      }
    }
    $inst setLocation [expr {$sum_x / $count}] [lindex [$inst getLocation] 1]
  }
}

# Open the repeater rows of the middle channel again
set band [lindex [[$block findRegion north_pass] getBoundaries] 0]
set channel_y0 [[[$block findInst u_bank2] getBBox] yMax]
set channel_y1 [[[$block findInst u_bank1] getBBox] yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] == [$band xMin] && [$box yMin] == $channel_y0 && [$box yMax] == $channel_y1 } {
    odb::dbBlockage_destroy $blockage
  }
}
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M6" && [$wire yMax] > $channel_y0 && [$wire yMin] < $channel_y1 } {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $channel_y0 || [$box yMax] > $channel_y1 || [$box xMin] >= [$band xMax] || [$box xMax] <= [$band xMin] } {
    continue
  }
  set under_strap 0
  foreach strap $straps {
    if { [$box yMin] < [lindex $strap 1] && [$box yMax] > [lindex $strap 0] } {
      set under_strap 1
    }
  }
  if { !$under_strap } {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box dy]]
  }
}
set rows [lsort -integer -index 0 $rows]

# Take the longest run of adjacent rows clear of the M6 straps, and at most
# seven rows from its middle. The two halves of a wire then share the M7
# track over the channel instead of running side by side across its height.
set best_start 0
set best_length 0
set start 0
for { set index 1 } { $index <= [llength $rows] } { incr index } {
  if { $index == [llength $rows] || [lindex $rows $index 0] != [lindex $rows [expr {$index - 1}] 0] + [lindex $rows [expr {$index - 1}] 3] } {
    if { $index - $start > $best_length } {
      set best_start $start
      set best_length [expr {$index - $start}]
    }
    set start $index
  }
}
set used [expr {min(7, $best_length)}]
set first [expr {$best_start + ($best_length - $used) / 2}]
set rows [lrange $rows $first [expr {$first + $used - 1}]]
if { [llength $rows] < 5 } {
  utl::error FLW 60 "Pass drivers: [llength $rows] free rows in the middle channel under the band, at least 5 needed."
}

# Repeat each pass wire once in the middle channel, under its own M7 track,
# so that neither half is longer than about 150 um. Neighbouring wires take
# the rows in turn.
set repeater [$db findMaster BUFx4_ASAP7_75t_R]
set order {}
foreach net_name $wires inst $drivers {
  lappend order [list [lindex [$inst getLocation] 0] $net_name]
}
set repeated {}
set index 0
foreach entry [lsort -integer -index 0 $order] {
  lassign $entry x net_name
  set net [$block findNet $net_name]
  set far_net [odb::dbNet_create $block "${net_name}_repeated"]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $far_net
    }
  }
  set cell [odb::dbInst_create $block $repeater "pass_repeater_$index"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $far_net
  lassign [lindex $rows [expr {$index % [llength $rows]}]] row_y row_x0 row_x1
  set cell_x [expr {min(max($x, $row_x0), $row_x1 - [$repeater getWidth])}]
  $cell setLocation $cell_x $row_y
  $cell setPlacementStatus PLACED
  lappend repeated $net_name [$far_net getName]
  incr index
}

# Keep later repairs off these nets
set_dont_touch [get_nets $repeated]
puts "Pass drivers: [llength $wires] wires driven by [$strong getName], each repeated by [$repeater getName] in [llength $rows] channel rows"
