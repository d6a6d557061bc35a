# Read a hand-off SDC back on its own

# Load the routed level with its libraries, then only the written constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(HANDOFF_SDC)

# Report what the constraints give, and stop on a level left without clocks
set clocks [llength [all_clocks]]
if { $clocks == 0 } {
  error "read back: $::env(HANDOFF_SDC) defines no clock"
}
puts [format "Read back %s: %d clocks, %d input and %d output ports" \
  [file tail $::env(HANDOFF_SDC)] $clocks [llength [all_inputs]] [llength [all_outputs]]]
