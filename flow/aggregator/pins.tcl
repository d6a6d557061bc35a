# Aggregator pin sides

# Hold the ports to the middle of the faces, next to the band between the SRAM rows
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die yMax] + [$die yMin]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set low [expr {$middle - 40}]
set high [expr {$middle + 40}]
set_io_pin_constraint -region left:$low-$high -pin_names [get_ports {clk rst_n in_* ctl_*}]
set_io_pin_constraint -region right:$low-$high -pin_names [get_ports {out_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
