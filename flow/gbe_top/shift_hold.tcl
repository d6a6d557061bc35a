# Shift-mode hold repair

# Read the clock tree with the shift constraints. The func constraints that
# the flow repairs against leave out hold on the clock crossings, which in
# shift mode are timed as one tester clock.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Shift hold: hold WNS %.1f ps before repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair hold only, since shift setup has the whole tester period
set repair_args {}
if { [info exists ::env(SHIFT_REPAIR_ARGS)] } {
  set repair_args $::env(SHIFT_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "Shift hold: hold WNS %.1f ps, setup WNS %.1f ps after repair" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
