# Top global placement setup

# Block the repeater rows of the middle channel until the repeaters are
# placed, so that the placer leaves them to the pass wires
set block [ord::get_db_block]
set band [lindex [[$block findRegion north_pass] getBoundaries] 0]
set channel_y0 [[[$block findInst u_bank2] getBBox] yMax]
set channel_y1 [[[$block findInst u_bank1] getBBox] yMin]
odb::dbBlockage_create $block [$band xMin] $channel_y0 [$band xMax] $channel_y1
puts "Repeater rows blocked: [format %.3f [expr {double([$band xMax] - [$band xMin]) / [$block getDbUnitsPerMicron]}]] um of the middle channel"

source $::env(FLOW_DIR)/gbe_top/pass_padding.tcl
