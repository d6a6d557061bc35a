# Trie bank, scan shift mode

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]

# Shift with the scan enable held
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, half the shift period
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
