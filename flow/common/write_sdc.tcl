# Stand-alone constraints of a routed level

# Read the routed design with the mode's constraints once the tree is built,
# so that the port budgets resolve against its clock arrivals
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write the timer's view of them, with no file sourced
file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "Hand-off constraints: $::env(HANDOFF_SDC)"
