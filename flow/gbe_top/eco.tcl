# Timing ECO on the routed top

# Read the routed design with the constraints of the mode to repair. The
# port budgets count from the built tree, so the SDC is read after the flag.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Report slack on extracted wires
proc report_eco { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts [format "ECO %s (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d" $label $::env(ECO_SDC) \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
}
report_eco before

# Take the fillers out so that new and resized cells find room
remove_fillers
global_route -start_incremental

# Repair hold in this mode only
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Route the changed nets and fill the rows again
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_$::env(ECO_STEP)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
report_eco after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
