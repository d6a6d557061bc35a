# Top scan stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Aim the chain ends at the middle of the scan pin range on the south edge
set bank_master [[ord::get_db] findMaster trie_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set column_x [expr {floor(([$core xMin] / double($dbu) + $::env(WEST_STRIP_UM)) / 0.432 + 1e-6) * 0.432}]
set band_x0 [expr {$column_x + $bank_width - $::env(PASS_BAND_EAST_GAP_UM) - $::env(PASS_BAND_UM)}]
set ::scan_end_point [list [expr {int(($band_x0 - 32.5) * $dbu)}] [$core yMin]]

source $::env(FLOW_DIR)/common/scan_stitch.tcl
