# Pass wire drivers

# Drive each pass wire from a strong inverter in its sending stage, placed
# under the wire's loads, with no repeater on the way. A 300 um wire on M7 then reaches the other stage with
# about 200 ps of slew, inside the 320 ps limit, and the channels under the
# band keep their tracks. With a repeater in each channel, the via stacks of
# 1,000 repeaters shorted the M6 tracks along the channel edges.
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

# Keep later repairs off these nets
set_dont_touch [get_nets $wires]
puts "Pass drivers: [llength $wires] wires driven by [$strong getName]"
