# Bump feed points of the top

# Each rail has 16 um bumps on a 43.2 um square grid, on every other M9 strap
# of its net, and the VSS grid is offset by half a pitch in both directions.
# A bump feeds its strap at points 2 um apart along the pad.
set pad_um 16.0
set point_step_um 2.0
set straps_per_bump 2
set row_pitch_um 43.2

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Collect the M9 straps of each supply net, west to east
set straps [dict create]
foreach net_name {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend centers [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  if { $centers eq "" } {
    utl::error FLW 50 "Bumps: no M9 straps on $net_name."
  }
  dict set straps $net_name [lsort -real -index 0 $centers]
}

# Place the pads and their points, dropping a pad that would leave the strap
set lines {}
foreach {net_name first_strap row_offset_um} [list VDD 0 [expr {$row_pitch_um / 2}] VSS 1 $row_pitch_um] {
  set pads 0
  set strap_list [dict get $straps $net_name]
  for { set index $first_strap } { $index < [llength $strap_list] } { incr index $straps_per_bump } {
    lassign [lindex $strap_list $index] x y0 y1
    for { set center [expr {$die_y0 + $row_offset_um}] } { $center + $pad_um / 2 <= min($y1, $die_y1) } { set center [expr {$center + $row_pitch_um}] } {
      if { $center - $pad_um / 2 < $y0 } {
        continue
      }
      for { set y [expr {$center - $pad_um / 2}] } { $y <= $center + $pad_um / 2 + 1e-6 } { set y [expr {$y + $point_step_um}] } {
        lappend lines [format "%s\tM9\t%.3f\t%.3f" $net_name $x $y]
      }
      incr pads
    }
  }
  puts "Bumps: $pads pads on $net_name"
}

# Write the points as the power sources of the sign-off configuration
set table [list {[power]} "# Bump feed points, written by flow/gbe_top/bumps.tcl from the top's M9 straps"]
foreach net_name {VDD VSS} {
  lappend table "sources.$net_name = \["
  foreach line $lines {
    lassign [split $line "\t"] net layer x y
    if { $net eq $net_name } {
      lappend table "  \[\"$layer\", $x, $y\],"
    }
  }
  lappend table "\]"
}
set source [open $::env(SIGNOFF_CONFIG) r]
set config [split [string trimright [read $source] "\n"] "\n"]
close $source
set start [lsearch -exact $config {[power]}]
if { $start < 0 } {
  set config [concat $config [list ""] $table]
} else {
  set end [llength $config]
  for { set index [expr {$start + 1}] } { $index < [llength $config] } { incr index } {
    if { [string match {\[*} [lindex $config $index]] } {
      set end $index
      break
    }
  }
  set config [lreplace $config $start [expr {$end - 1}] {*}$table ""]
}
set sink [open $::env(SIGNOFF_CONFIG) w]
puts $sink [string trimright [join $config "\n"] "\n"]
close $sink
puts "Bumps: [llength $lines] points in $::env(SIGNOFF_CONFIG)"
