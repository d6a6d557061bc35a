# Pass stage fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the partition boxes back from the placement
foreach name {u_bank0 u_bank3} {
  set box [[$block findInst $name] getBBox]
  set edges($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $edges(u_bank0) column_x0 - column_x1 column_y1
lassign $edges(u_bank3) - column_y0 - -
set band_x1 [expr {$column_x1 - int($::env(PASS_BAND_EAST_GAP_UM) * $dbu)}]
set band_x0 [expr {$band_x1 - int($::env(PASS_BAND_UM) * $dbu)}]

# Hold each pass stage in its strip under the band. Without the fences both
# stages drift into the channels, because any point on the straight line from
# the south pins to the north pins gives the same wire length. Only units made
# of named registers are fenced, since the placer keeps all other cells out of
# a fence and flat logic cells carry no unit name.
set fences [list \
  north_pass [list $band_x0 $column_y1 $band_x1 [$core yMax]] {u_pass_north} \
  south_pass [list $band_x0 [$core yMin] $band_x1 $column_y0] {u_pass_south}]

foreach {name box units} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if { [string match "$unit.*" [$inst getName]] } {
        $region addInst $inst
        incr members
      }
    }
  }

  # Take in the inverters behind the stage's QN outputs. Left out, they drift
  # into the spine and pull the whole pass stream and its repeaters with them.
  set inverters 0
  foreach inst [$region getRegionInsts] {
    set output [$inst findITerm QN]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set cell [$sink getInst]
      if { [string match "INV*" [[$cell getMaster] getName]] && [$cell getRegion] eq "NULL" } {
        $region addInst $cell
        incr inverters
      }
    }
  }
  puts "Fence $name: $members cells of $units, $inverters inverters"
}
