# Songkhla-GBE top, functional mode

# Core and register port clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name csr_clk -period 20000 [get_ports csr_clk]

# Test pins held in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# East edge load
set_load 5 [get_ports {out_valid out_data*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# West edge: rows
set_input_delay {*}$outside -max 560 [get_ports {row_valid row_data*}]
set_input_delay {*}$outside -min 0 [get_ports {row_valid row_data*}]
set_output_delay {*}$outside -max 560 [get_ports row_ready]
set_output_delay {*}$outside -min 0 [get_ports row_ready]

# East edge: output words
set_output_delay {*}$outside -max 680 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$outside -max 680 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Pass stream, south to north
set pass_inputs [get_ports {pass_in_valid pass_in_data* pass_credit_in}]
set_input_delay {*}$outside -max 500 $pass_inputs
set_input_delay {*}$outside -min 0 $pass_inputs
set pass_outputs [get_ports {pass_out_valid pass_out_data* pass_credit_out}]
set_output_delay {*}$outside -max 560 $pass_outputs
set_output_delay {*}$outside -min 0 $pass_outputs

# North edge: register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$csr_outside -max 8000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr_outside -max 8000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Scan ports, half the period of the chain's clock. Chain 11 holds the
# csr_clk registers.
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
  if {$chain != 11} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set scan_inputs [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
set csr_scan_inputs [get_ports {scan_in[11]}]
set csr_scan_outputs [get_ports {scan_out[11]}]
set_input_delay {*}$outside -max 625 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 625 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$csr_outside -max 10000 $csr_scan_inputs
set_input_delay {*}$csr_outside -min 0 $csr_scan_inputs
set_output_delay {*}$csr_outside -max 10000 $csr_scan_outputs
set_output_delay {*}$csr_outside -min 0 $csr_scan_outputs

# Both reset pins are asynchronous and reach only the first flop of their
# reset_sync, so they are bounded to one core period and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# Request toggle and front end reset flag into their two-flop synchronizers.
# One core period keeps the toggle ahead of the held fields that it qualifies.
set core_syncs [get_pins {u_csr_core.u_request_sync.first_stage*/D u_csr_core.u_front_reset_sync.first_stage*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks csr_clk] -to $core_syncs
set_false_path -hold -from [get_clocks csr_clk] -to $core_syncs

# Held write flag, address and data stay stable from the request toggle until
# the acknowledge returns. The core reads them two of its cycles after the
# toggle reaches the synchronizer at the earliest, so one core period bounds them.
set held_fields [get_cells {u_csr_front.held_write* u_csr_front.held_addr* u_csr_front.held_wdata*}]
set_max_delay 1250 -ignore_clock_latency -from $held_fields -to [get_clocks clk]
set_false_path -hold -from $held_fields -to [get_clocks clk]

# Acknowledge toggle and core reset flag cross into two-flop synchronizers.
# The bound keeps the toggle within one core period of the read data that it
# qualifies, far inside the csr_clk period in which the front end samples it.
# The core clears the toggle five core cycles after it raises the flag, so
# under this bound the flag reaches its synchronizer at least four periods
# ahead of the cleared toggle, less the skew of the two launch registers.
set front_syncs [get_pins {u_csr_front.u_acknowledge_sync.first_stage*/D u_csr_front.u_core_reset_sync.first_stage*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $front_syncs
set_false_path -hold -from [get_clocks clk] -to $front_syncs

# Held read data stays stable from the acknowledge toggle until the next
# access, and the front end captures it only after the toggle has crossed.
set held_read [get_cells u_csr_core.read_data*]
set_max_delay 1250 -ignore_clock_latency -from $held_read -to [get_clocks csr_clk]
set_false_path -hold -from $held_read -to [get_clocks csr_clk]
