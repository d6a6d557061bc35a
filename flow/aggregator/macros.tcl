# Aggregator SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the accumulator SRAMs
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 8 } {
  utl::error FLW 21 "Aggregator: [llength $srams] SRAMs found, 8 expected."
}

# Put four SRAMs along the north edge and four along the south edge, so the
# read select, the combining buffer and the ports share the middle band.
# Each pair faces its pins into the gap between them.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set margin $::env(SIDE_MARGIN_UM)
set middle_gap 4.32
set pair_gap [expr {($core_x1 - $core_x0 - 4 * 16.72 - 2 * $margin - $middle_gap) / 2.0}]
set columns [list \
  [expr {$core_x0 + $margin}] \
  [expr {$core_x0 + $margin + 16.72 + $pair_gap}] \
  [expr {$core_x0 + $margin + 2 * 16.72 + $pair_gap + $middle_gap}] \
  [expr {$core_x0 + $margin + 3 * 16.72 + 2 * $pair_gap + $middle_gap}]]

# Turn the south row upside down so its read data pins face the band.
# Flipped SRAMs sit 24 nm higher to keep their M4 pins on track.
set north_y [expr {$core_y1 - 84.0}]
set south_y [expr {$core_y0 + 0.024}]
set north_orients {MY R0 MY R0}
set south_orients {R180 MX R180 MX}
for { set index 0 } { $index < 8 } { incr index } {
  set column [expr {$index % 4}]
  set x [expr {floor([lindex $columns $column] / 0.432) * 0.432}]
  if { $index < 4 } {
    set y $north_y
    set orient [lindex $north_orients $column]
  } else {
    set y $south_y
    set orient [lindex $south_orients $column]
  }
  place_macro -macro_name [lindex $srams $index] -location [list $x $y] -orientation $orient
}
