# Clock tree repair

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Free the scan enable so that hold repair also sees the shift paths. Its
# setup belongs to the 10 ns shift clock, so it is not timed at 1.25 ns here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Order each chain by clock gate and leaf
source $::env(FLOW_DIR)/common/scan_reorder.tcl

# Keep the database before repair, for the report of hold causes
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "Clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
