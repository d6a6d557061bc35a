# Top pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Find the pass band over the east region of the banks, clear of the SRAM columns
set bank_master [[ord::get_db] findMaster trie_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set column_x [expr {floor(([$core xMin] / double($dbu) + $::env(WEST_STRIP_UM)) / 0.432 + 1e-6) * 0.432}]
set band_x1 [expr {$column_x + $bank_width - $::env(PASS_BAND_EAST_GAP_UM)}]
set band_x0 [expr {$band_x1 - $::env(PASS_BAND_UM)}]
puts [format "Pass band: x %.2f to %.2f um" $band_x0 $band_x1]

# Put rows, clock and reset at the middle of the west edge
set middle [expr {$die_y1 / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 60}]-[expr {$middle + 60}] -pin_names [get_ports {clk rst_n row_*}]

# Put the output words at the middle of the east edge
set_io_pin_constraint -region right:[expr {$middle - 60}]-[expr {$middle + 60}] -pin_names [get_ports {out_*}]

# Put each pass output straight over its input, so that every pass wire
# runs up the band without a jog, and the register port west of the band
set mirrored {pass_in_valid pass_out_valid pass_credit_out pass_credit_in}
foreach port [get_ports {pass_in_data*}] {
  set name [get_property $port name]
  lappend mirrored $name [string map {pass_in_ pass_out_} $name]
}
set_io_pin_constraint -mirrored_pins $mirrored
set_io_pin_constraint -region top:[expr {$band_x0 - 60}]-[expr {$band_x0 - 5}] -pin_names [get_ports {csr_*}]

# Put the pass inputs under the band and the scan ports west of it
set_io_pin_constraint -region bottom:$band_x0-$band_x1 -pin_names [get_ports {pass_in_* pass_credit_out}]
set_io_pin_constraint -region bottom:[expr {$band_x0 - 60}]-[expr {$band_x0 - 5}] -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
