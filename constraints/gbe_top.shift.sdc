# Songkhla-GBE top, scan shift mode

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

# Shift with the test pins held
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# East edge load
set_load 5 [get_ports {out_valid out_data*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# Register port pins and chain 11, half the shift period of csr_clk
set csr_inputs [get_ports {csr_rst_n csr_req csr_write csr_addr* csr_wdata* scan_in[11]}]
set_input_delay {*}$csr_outside -max 5000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata* scan_out[11]}]
set_output_delay {*}$csr_outside -max 5000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Every other pin, half the shift period of clk
set inputs [delete_from_list [all_inputs] [concat [get_ports {clk csr_clk}] $csr_inputs]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [delete_from_list [all_outputs] $csr_outputs]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
