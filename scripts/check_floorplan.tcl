# Floorplan and scan check

set level $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set results $::env(RESULTS_DIR)
set passed 0
set failed 0

proc verdict { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "check $name: PASS $detail"
  } else {
    incr failed
    puts "check $name: FAIL $detail"
  }
}

# Targets of the floorplan
set targets {
  trie_bank {
    utilization 52 chains 8 top_layer M6 supply_layer M6
    macros {fakeram_256x64 4} orients {MY}
    sides {clk left rst_n left in_* left ctl_* left ret_* right scan_* bottom test_mode bottom}
  }
  aggregator {
    utilization 50 chains 20 top_layer M6 supply_layer M6
    macros {fakeram_256x128 8} orients {R0 MY MX R180}
    sides {clk left rst_n left in_* left ctl_* left out_* right scan_* bottom test_mode bottom}
  }
  gbe_top {
    utilization 0 chains 64 top_layer M7 supply_layer M9
    macros {trie_bank 4 aggregator 1} orients {R0}
    sides {clk left rst_n left row_* left out_* right csr_* top pass_out_* top pass_credit_in top
           pass_in_* bottom pass_credit_out bottom scan_* bottom test_mode bottom}
  }
}
set target [dict get $targets $level]
set floorplan [string match "2_*" $stage]

# Global placement leaves cells off their rows, so their halos and grid contacts are judged once legal
set legal [expr {$stage ne "3_3_place_gp"}]
puts "check: $level at $stage"

# Load the design at the slow corner and read the SDC again to catch its warnings
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::redirect_string_begin
read_sdc $results/1_2_yosys.sdc
set sdc_log [sta::redirect_string_end]
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints that match nothing
set unmatched [regexp -all -line {^.*(not found|does nothing|matched no|no (ports|pins|cells|nets|clocks) matched).*$} $sdc_log]
verdict sdc_matches [expr {$unmatched == 0}] "$unmatched unmatched objects"

# Unconstrained endpoints, once placed, because scan inputs stay open until
# the chains are stitched. An endpoint under a path delay alone counts as
# constrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
if { !$floorplan } {
  set open_ends {}
  foreach line [lrange [split $setup_log "\n"] 1 end] {
    set pin [string trim $line]
    if { $pin eq "" } {
      continue
    }
    sta::redirect_string_begin
    report_checks -to [get_pins $pin] -path_delay max -format end
    if { ![regexp {\d\s+\((MET|VIOLATED)\)} [sta::redirect_string_end]] } {
      lappend open_ends $pin
    }
  }
  verdict constrained_endpoints [expr {[llength $open_ends] == 0}] "[llength $open_ends] unconstrained [lrange $open_ends 0 4]"
}

# Routing layers of the flow
dict with target {
  verdict routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target M2 to $top_layer"
}

# Supply pins on their layer, and no supply wire above it
set supply_layer [dict get $target supply_layer]
set supply_number [[[$block getTech] findLayer $supply_layer] getRoutingLevel]
set pin_layers {}
set highest 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" } {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
verdict supply_pins [expr {$pin_layers eq $supply_layer && $highest == $supply_number}] \
  "pins on $pin_layers, straps up to level $highest, target $supply_layer"

# Every supply pin of every instance on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]) } {
      incr floating
    }
  }
}
set grid_ok [expr {$floating == 0}]
foreach net [expr {$legal ? {VDD VSS} : {}}] {
  if { [catch { check_power_grid -net $net } message] } {
    set grid_ok 0
    puts "check: $net grid: $message"
  }
}
verdict supplies_connected $grid_ok "$floating unconnected supply pins"

# Macros: count, orientation, inside the core, on track, apart and fixed
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set macro_ok 1
set macro_detail ""
dict for {master count} [dict get $target macros] {
  if { ![dict exists $counts $master] || [dict get $counts $master] != $count } {
    set macro_ok 0
    append macro_detail "$master count; "
  }
}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch -exact [dict get $target orients] [$inst getOrient]] < 0 } {
    set macro_ok 0
    append macro_detail "$name [$inst getOrient]; "
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    set macro_ok 0
    append macro_detail "$name outside the core; "
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    set macro_ok 0
    append macro_detail "$name [$inst getPlacementStatus]; "
  }
  set y [$inst getLocation]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  if { [string match "fakeram*" [[$inst getMaster] getName]] && ([lindex $y 1] - ($flipped ? 24 : 0)) % 48 != 0 } {
    set macro_ok 0
    append macro_detail "$name pins off the M4 tracks; "
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      set macro_ok 0
      append macro_detail "$name overlaps $other_name; "
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros $macro_ok "[llength $macros] macros $macro_detail"

# Top floorplan: bank column in order, narrow channels, free middle channel, outline ratio
if { $level eq "gbe_top" } {
  set top_faults {}
  set previous ""
  foreach index {0 1 2 3} {
    set box [[$block findInst u_bank$index] getBBox]
    if { $previous ne "" } {
      set gap [expr {double([$previous yMin] - [$box yMax]) / $dbu}]
      if { $gap <= 0 || $gap > 12.0 || [$box xMin] != [$previous xMin] } {
        lappend top_faults "u_bank$index is [format %.2f $gap] um under the bank above"
      }
      if { $index == 2 } {
        set middle [list [$box xMin] [$box yMax] [$box xMax] [$previous yMin]]
      }
    }
    set previous $box
  }
  set column [[$block findInst u_bank0] getBBox]
  set aggregator [[$block findInst u_aggregator] getBBox]
  set spine [expr {double([$aggregator xMin] - [$column xMax]) / $dbu}]
  if { $spine <= 0 || $spine > 12.0 } {
    lappend top_faults "spine of [format %.2f $spine] um"
  }
  lassign $middle x0 y0 x1 y1
  set in_channel 0
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && ![[$inst getMaster] isBlock] && ![string match "TAPCELL*" [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        incr in_channel
      }
    }
  }
  if { $in_channel > 0 } {
    lappend top_faults "$in_channel cells in the middle channel"
  }
  set die_box [$block getDieArea]
  set ratio [expr {double([$die_box dx]) / [$die_box dy]}]
  if { abs($ratio - 1.2) > 0.02 } {
    lappend top_faults [format "outline ratio %.3f" $ratio]
  }
  foreach bterm [$block getBTerms] {
    if { [string match "pass_*" [$bterm getName]] && [$bterm getFirstPinPlacementStatus] ne "NONE" } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if { [$box xMin] < [$column xMin] || [$box xMax] > [$column xMax] } {
        lappend top_faults "[$bterm getName] outside the bank column"
        break
      }
    }
  }
  verdict top_floorplan [expr {[llength $top_faults] == 0}] [format "ratio %.3f, spine %.2f um; %s" $ratio $spine $top_faults]
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {int(1.9 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo } {
      incr intruders
    }
  }
}
if { $legal } {
  verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo"
}

# Utilization of the scan-inserted netlist, at the floorplan only
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match "TAPCELL*" [$master getName]] } {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set goal [dict get $target utilization]
if { $floorplan } {
  if { $goal > 0 } {
    verdict utilization [expr {abs($utilization - $goal) <= 1.0}] [format "%.1f%%, target %d%%" $utilization $goal]
  } else {
    verdict utilization 1 [format "%.1f%%, set by the partitions and strips" $utilization]
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Pin sides, once placed
set die [$block getDieArea]
set misplaced {}
set sides [dict get $target sides]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] isSpecial] } {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $sides {
    if { [string match $pattern $name] } {
      set side $expected
      break
    }
  }
  set box [lindex [$bterm getBPins] 0]
  if { $box eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$box getBBox]
  set actual ""
  if { [$box xMin] == [$die xMin] } { set actual left }
  if { [$box xMax] == [$die xMax] } { set actual right }
  if { [$box yMin] == [$die yMin] } { set actual bottom }
  if { [$box yMax] == [$die yMax] } { set actual top }
  if { $side eq "" || $actual ne $side } {
    lappend misplaced "$name on $actual, target $side"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Scan chains: follow each from scan_in to scan_out through SI and QN
proc next_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc clock_root { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "ICG*" $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set chain_count 0
set chain_faults {}
set visited [dict create]
set longest 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  for { set step 0 } { $step < 2000 && $net ne "NULL" } { incr step } {
    # Look through repair buffers and inverter pairs for the one scan load or the scan_out port
    set scan_loads {}
    set reached_out 0
    set frontier [list $net]
    while { [llength $frontier] > 0 } {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach term [$current getBTerms] {
        if { [$term getName] eq "scan_out\[$index\]" } {
          set reached_out 1
        }
      }
      foreach iterm [next_loads $current] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if { $pin eq "SI" || ([$master isBlock] && [string match "scan_in*" $pin]) } {
          lappend scan_loads $iterm
        } elseif { [regexp {^(BUF|HB|INV)} [$master getName]] } {
          lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if { $reached_out } {
      set ended 1
      break
    }
    if { [llength $scan_loads] != 1 } {
      lappend chain_faults "chain $index breaks after $length flops"
      break
    }
    set iterm [lindex $scan_loads 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      # Cross a partition on the matching chain
      set pin_name [[$iterm getMTerm] getName]
      regsub {^scan_in} $pin_name scan_out out_name
      set net [[$inst findITerm $out_name] getNet]
      lappend clocks "[$inst getName]/$pin_name"
      continue
    }
    incr length
    dict set visited [$inst getName] 1
    lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set longest [expr {max($longest, $length)}]
  if { !$ended } {
    lappend chain_faults "chain $index does not reach scan_out"
  } elseif { $length > 600 } {
    lappend chain_faults "chain $index holds $length flops"
  } elseif { [llength $clocks] != 1 } {
    lappend chain_faults "chain $index mixes $clocks"
  } elseif { [regexp {first_stage} $last] } {
    lappend chain_faults "chain $index ends on $last"
  }
}
# Spare registers (names spare_*) stand outside every chain until an ECO
# uses one
set unchained 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]] && ![dict exists $visited [$inst getName]] } {
    incr unchained
  }
}
verdict scan_chains [expr {$chain_count == [dict get $target chains] && [llength $chain_faults] == 0 && $unchained == 0}] \
  "$chain_count chains, longest $longest, $unchained scan flops outside, [lrange $chain_faults 0 3]"

# Scan enable of every scan flop and clock gate through buffers and inverters only
set scan_en_loads 0
set pending [list [[$block findBTerm scan_en] getNet]]
set bad_loads 0
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [next_loads $net] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master_name] } {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif { [[$iterm getMTerm] getName] eq "SE" } {
      incr scan_en_loads
    } elseif { ![[[$iterm getInst] getMaster] isBlock] } {
      incr bad_loads
    }
  }
}
set needed 0
foreach inst [$block getInsts] {
  if { [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]] } {
    incr needed
  }
}
verdict scan_enable [expr {$scan_en_loads == $needed && $bad_loads == 0}] \
  "$scan_en_loads of $needed SE pins on scan_en, $bad_loads other loads"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
