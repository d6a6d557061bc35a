# Pass stage and key cache fences

source $::env(FLOW_DIR)/gbe_top/fences.tcl

# Hold the key cache registers in the west strip, level with the middle
# channel that carries its buses east to the merge
set column_x0 [[[$block findInst u_bank0] getBBox] xMin]
set channel_y0 [[[$block findInst u_bank2] getBBox] yMax]
set channel_y1 [[[$block findInst u_bank1] getBBox] yMin]
set half_height [expr {int($::env(KEY_CACHE_HEIGHT_UM) * $dbu / 2)}]
set centre_y [expr {($channel_y0 + $channel_y1) / 2}]
set box [list [$core xMin] [expr {$centre_y - $half_height}] [expr {$column_x0 - int(2.16 * $dbu)}] [expr {$centre_y + $half_height}]]
set region [odb::dbRegion_create $block key_cache]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$box
set members 0
foreach inst [$block getInsts] {
  if { [string match "$::env(KEY_CACHE_UNIT).*" [$inst getName]] } {
    $region addInst $inst
    incr members
  }
}
if { $members == 0 } {
  error "Fence key_cache: no cell of $::env(KEY_CACHE_UNIT)"
}
puts "Fence key_cache: $members cells of $::env(KEY_CACHE_UNIT)"
