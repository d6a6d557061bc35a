# Trie bank pin sides

set_io_pin_constraint -region left:* -pin_names [get_ports {clk rst_n in_* ctl_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {ret_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]
