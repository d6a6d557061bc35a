# Trie bank, functional mode

source [file join [file dirname [info script]] partition_ports.sdc]

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# Scan enable held in functional use
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West face: rows, control and reset from the top
set west_inputs [get_ports {rst_n in_valid in_key* in_length* in_measure_a* in_measure_b* ctl_drain ctl_clear}]
set_input_delay {*}$outside -max $partition_outside $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set west_outputs [get_ports {in_credit ctl_idle}]
set_output_delay {*}$outside -max $partition_outside $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East face: returns to the merge
set east_inputs [get_ports ret_grant]
set_input_delay {*}$outside -max $partition_outside $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set east_outputs [get_ports {ret_avail ret_valid ret_kind* ret_node* ret_key* ret_length* ret_measure_a* ret_measure_b* ret_reason* ret_level*}]
set_output_delay {*}$outside -max $partition_outside $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Scan ports, half the period
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 625 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 625 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
