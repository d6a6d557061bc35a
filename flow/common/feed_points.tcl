# Supply feed points of the partitions

# The top feeds each partition through V6 stacks where its M7 columns cross
# the partition's M6 supply pins. The points are read from the top's grid, as
# built from its power grid script, and written in partition coordinates.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(FEED_DIR)

# Collect the M7 columns of each supply net of the top
set columns [dict create]
foreach net_name {VDD VSS} {
  dict set columns $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M7" } {
        continue
      }
      dict lappend columns $net_name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
}

# Cross every partition instance's M6 pin shapes with the columns over it
set lists [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set level [$master getName]
  if { $level ni {trie_bank aggregator} } {
    continue
  }
  if { [$inst getOrient] ne "R0" } {
    utl::error FLW 40 "Feed points: [$inst getName] is turned [$inst getOrient]."
  }
  lassign [$inst getLocation] origin_x origin_y
  set points {}
  foreach net_name {VDD VSS} {
    set mterm [$master findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "M6" } {
          continue
        }
        set pin_x0 [expr {$origin_x + [$box xMin]}]
        set pin_x1 [expr {$origin_x + [$box xMax]}]
        set pin_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
        foreach column [dict get $columns $net_name] {
          lassign $column x0 x1 y0 y1
          set x [expr {($x0 + $x1) / 2}]
          if { $x > $pin_x0 && $x < $pin_x1 && $pin_y > $y0 && $pin_y < $y1 } {
            lappend points [format "%s\tM6\t%.3f\t%.3f" $net_name [expr {double($x - $origin_x) / $dbu}] [expr {double($pin_y - $origin_y) / $dbu}]]
          }
        }
      }
    }
  }
  set points [lsort $points]

  # Every copy of a partition must see the same points, since it has one list
  if { [dict exists $lists $level] && [dict get $lists $level] ne $points } {
    utl::error FLW 41 "Feed points: [$inst getName] is fed at other points than the first $level."
  }
  dict set lists $level $points
  puts "Feed points: [$inst getName], [llength $points] points"
}

dict for {level points} $lists {
  set file [open [file join $::env(FEED_DIR) $level.tsv] w]
  puts $file [join $points "\n"]
  close $file
  puts "Feed points: [file join $::env(FEED_DIR) $level.tsv]"
}
