# Spare cell clusters, after global placement
#
# Implements the spare plan of the specification (section Spare cells). Each
# cluster holds the cells below, inputs tied low to the cluster's own tie
# cell and outputs left open. Clusters stand on a regular grid over the
# level's rows, beside the signal pins of every SRAM and beside the port
# registers of every face that has them. Fences and the pass band's rows
# get none. Detailed placement then legalises them with the rest.
#
# SPARE_GRID    clusters on the grid (the pitch is found to give this count)
# Every spare cell is named spare_<cluster>_<role> and is dont_touch, so that
# repair, buffer removal and resizing leave it alone. The spare register's
# clock is tied low like its other inputs: it is off the clock tree until an
# ECO hangs it on a leaf net.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Role and master of each cell of a cluster
set spare_cells {
  reg   SDFHx1_ASAP7_75t_R
  en    AO22x1_ASAP7_75t_R
  rst   AND2x2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  nand3 NAND3x1_ASAP7_75t_R
  nor3  NOR3x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  dly0  HB1xp67_ASAP7_75t_R
  dly1  HB1xp67_ASAP7_75t_R
  hi    TIEHIx1_ASAP7_75t_R
  lo    TIELOx1_ASAP7_75t_R
}

# Width of a cluster laid out on two rows
set total_width 0
foreach {role master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 30 "Spares: no master $master_name."
  }
  set total_width [expr {$total_width + [$master getWidth]}]
}
set cluster_width [expr {$total_width / 2 + 4 * [[$db findMaster INVx1_ASAP7_75t_R] getWidth]}]

# Boxes that take no spare: fences and, at the top, the pass band's columns
set keep_out {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [info exists ::env(PASS_BAND_UM)] && [$block findInst u_bank0] ne "NULL" } {
  set column [[$block findInst u_bank0] getBBox]
  set band_x1 [expr {[$column xMax] - int($::env(PASS_BAND_EAST_GAP_UM) * $dbu)}]
  set band_x0 [expr {$band_x1 - int($::env(PASS_BAND_UM) * $dbu)}]
  set margin [expr {2 * $dbu}]
  lappend keep_out [list [expr {$band_x0 - $margin}] [$core yMin] [expr {$band_x1 + $margin}] [$core yMax]]
}

# Free row segments, as {y x0 x1 row}, at least a cluster wide, with the row
# above of the same extent so that a cluster's second line fits
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach out $keep_out {
    lassign $out ox0 oy0 ox1 oy1
    if { [$box yMax] <= $oy0 || [$box yMin] >= $oy1 } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if { $ox1 <= $px0 || $ox0 >= $px1 } {
        lappend cut $piece
        continue
      }
      if { $ox0 > $px0 } { lappend cut [list $px0 $ox0] }
      if { $ox1 < $px1 } { lappend cut [list $ox1 $px1] }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece px0 px1
    if { $px1 - $px0 >= $cluster_width } {
      lappend segments [list [$box yMin] $px0 $px1 $row]
    }
  }
}
# A segment qualifies only if the row above covers it too
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set by_y [dict create]
foreach segment $segments {
  dict lappend by_y [lindex $segment 0] $segment
}
set usable {}
foreach segment $segments {
  lassign $segment y x0 x1 row
  set above [expr {$y + $row_height}]
  if { ![dict exists $by_y $above] } {
    continue
  }
  foreach upper [dict get $by_y $above] {
    lassign $upper - ux0 ux1 -
    set sx0 [expr {max($x0, $ux0)}]
    set sx1 [expr {min($x1, $ux1)}]
    if { $sx1 - $sx0 >= $cluster_width } {
      lappend usable [list $y $sx0 $sx1 $row]
    }
  }
}
if { [llength $usable] == 0 } {
  utl::error FLW 31 "Spares: no row pair holds a cluster."
}

# Nearest usable spot to a point, as {x y distance}, x being the cluster's
# west edge
proc spare_spot { usable px py width } {
  set best ""
  foreach segment $usable {
    lassign $segment y x0 x1 -
    set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
    set d [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
    if { $best eq "" || $d < [lindex $best 2] } {
      set best [list $x $y $d [[lindex $segment 3] getOrient]]
    }
  }
  return $best
}

# Fixed spots: beside the signal pins of each SRAM, and beside the port
# registers of each face
set spots {}
set reasons {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match "fakeram*" [$master getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set py [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spot [spare_spot $usable $px $py $cluster_width]
  lappend spots [lreplace $spot 2 2]
  lappend reasons "sram [$inst getName]"
}

proc port_face { block bterm } {
  set core [$block getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set d [dict create west [expr {$x - [$core xMin]}] east [expr {[$core xMax] - $x}] \
    south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
  set face west
  foreach f {east south north} {
    if { [dict get $d $f] < [dict get $d $face] } {
      set face $f
    }
  }
  return $face
}
# Registers that a port reaches through at most two gates, inputs and
# outputs alike. Ports that reach more than 64 registers (clocks, resets,
# scan and test controls) are left out.
proc port_registers { net } {
  set found {}
  set seen [dict create $net 1]
  set frontier [list $net]
  for { set depth 0 } { $depth <= 2 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [regexp {^(DFF|SDFH)} [$master getName]] } {
          lappend found $inst
          continue
        }
        if { [$master isBlock] || [string match "TIE*" [$master getName]] } {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net eq "NULL" || [dict exists $seen $other_net] || !([$other isInputSignal] || [$other isOutputSignal]) } {
            continue
          }
          if { [$other_net getSigType] ne "SIGNAL" } {
            continue
          }
          dict set seen $other_net 1
          lappend next $other_net
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}
set face_points [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    continue
  }
  set registers [port_registers $net]
  if { [llength $registers] > 64 } {
    continue
  }
  foreach inst $registers {
    lassign [$inst getLocation] x y
    dict lappend face_points [port_face $block $bterm] [list $x $y]
  }
}
foreach face [lsort [dict keys $face_points]] {
  set points [dict get $face_points $face]
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  set spot [spare_spot $usable [expr {$sx / $n}] [expr {$sy / $n}] $cluster_width]
  lappend spots [lreplace $spot 2 2]
  lappend reasons "port registers $face ($n)"
}

# The grid: find the pitch that gives SPARE_GRID clusters, each grid point on
# its nearest usable spot within half a pitch, none within half a pitch of
# another cluster
proc spare_grid { usable core pitch width fixed } {
  set x0 [$core xMin]
  set y0 [$core yMin]
  set nx [expr {max(1, int(([$core xMax] - $x0) / $pitch))}]
  set ny [expr {max(1, int(([$core yMax] - $y0) / $pitch))}]
  set sx [expr {double([$core xMax] - $x0) / $nx}]
  set sy [expr {double([$core yMax] - $y0) / $ny}]
  set taken $fixed
  set grid {}
  for { set j 0 } { $j < $ny } { incr j } {
    for { set i 0 } { $i < $nx } { incr i } {
      set px [expr {int($x0 + ($i + 0.5) * $sx)}]
      set py [expr {int($y0 + ($j + 0.5) * $sy)}]
      lassign [spare_spot $usable $px $py $width] x y d orient
      if { $d > $pitch / 2 } {
        continue
      }
      set near 0
      foreach other $taken {
        if { abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $pitch / 2 } {
          set near 1
          break
        }
      }
      if { !$near } {
        lappend grid [list $x $y $orient]
        lappend taken [list $x $y]
      }
    }
  }
  return $grid
}
set wanted $::env(SPARE_GRID)
set lo_pitch [expr {4 * $cluster_width}]
set hi_pitch [expr {max([$core dx], [$core dy])}]
set grid [spare_grid $usable $core $lo_pitch $cluster_width $spots]
for { set step 0 } { $step < 40 && [llength $grid] != $wanted } { incr step } {
  set pitch [expr {($lo_pitch + $hi_pitch) / 2}]
  set grid [spare_grid $usable $core $pitch $cluster_width $spots]
  if { [llength $grid] > $wanted } {
    set lo_pitch $pitch
  } else {
    set hi_pitch $pitch
  }
}
if { [llength $grid] != $wanted } {
  set pitch $lo_pitch
  set grid [lrange [spare_grid $usable $core $lo_pitch $cluster_width $spots] 0 [expr {$wanted - 1}]]
}
foreach spot $grid {
  lappend spots $spot
  lappend reasons "grid, pitch [format %.1f [expr {double($pitch) / $dbu}]] um"
}

# Build each cluster: cells on two rows from its west edge, inputs on the
# cluster's tie-low net, outputs open
set index 0
set cell_count 0
foreach spot $spots reason $reasons {
  lassign $spot x y orient
  set name [format "spare_c%02d" $index]
  set tie_net [odb::dbNet_create $block "${name}_tie_lo"]
  set line_x [list $x $x]
  set line 0
  set placed_width 0
  set cells {}
  foreach {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    set cell [odb::dbInst_create $block $master "${name}_$role"]
    if { $placed_width >= $total_width / 2 && $line == 0 } {
      set line 1
    }
    set cx [lindex $line_x $line]
    set cy [expr {$y + $line * $row_height}]
    $cell setOrient [expr {($line == 0) == ($orient eq "R0") ? "R0" : "MX"}]
    $cell setLocation $cx $cy
    $cell setPlacementStatus PLACED
    lset line_x $line [expr {$cx + [$master getWidth]}]
    set placed_width [expr {$placed_width + [$master getWidth]}]
    if { $role eq "lo" } {
      [$cell findITerm L] connect $tie_net
    }
    lappend cells $cell
    incr cell_count
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    $cell setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  puts [format "Spares: %s at (%.2f, %.2f) um, %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reason]
  incr index
}
puts "Spares: $index clusters, $cell_count cells"

# Revision ties (RTL, top_csr_core): the tie cell that nothing reads stands
# beside the one that drives its bit, so that a change of metal and vias
# alone can swap them
proc tie_loads { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  return 0
}
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match "*u_rev_lo" $name] } {
    continue
  }
  set other [$block findInst "[string range $name 0 end-2]hi"]
  if { $other eq "NULL" } {
    utl::error FLW 32 "Spares: $name has no high tie beside it."
  }
  if { [tie_loads $inst] > 0 } {
    set active $inst
    set idle $other
  } else {
    set active $other
    set idle $inst
  }
  lassign [$active getLocation] x y
  $idle setOrient [$active getOrient]
  $idle setLocation [expr {$x + [[$active getMaster] getWidth]}] $y
  $idle setPlacementStatus PLACED
  incr pairs
}
if { $pairs > 0 } {
  puts "Spares: $pairs revision tie pairs, each idle tie beside the one in use"
}
