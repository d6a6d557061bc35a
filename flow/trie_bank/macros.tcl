# Trie bank SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the level SRAMs in level order
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 4 } {
  utl::error FLW 20 "Trie bank: [llength $srams] SRAMs found, 4 expected."
}

# Keep a narrow west region for the input FIFO and a wide east region for
# the output FIFO, under the pass band, and give each level an SRAM with its
# logic to the east of it.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set west $::env(WEST_REGION_UM)
set pitch [expr {($core_x1 - $core_x0 - $west - $::env(EAST_REGION_UM)) / 4.0}]

# Face the pins east, with the top edge flush with the core so the M4 pins sit on track
set level 0
foreach name $srams {
  set x [expr {floor(($core_x0 + $west + $level * $pitch) / 0.432) * 0.432}]
  set y [expr {$core_y1 - 42.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  incr level
}
