# Timing ECO on the routed top

# Time the router's database in every mode and corner as sign-off does
source [file join [file dirname [info script]] eco_timing.tcl]
report_scenes before $scenes

# Take the fillers out so that new and resized cells find room
remove_fillers
global_route -start_incremental

# Repair hold in every mode and corner, keeping setup in all of them. The
# make rule may add options of the router's own in ECO_REPAIR_ARGS.
set repair_args {}
if { [env_var_exists_and_non_empty ECO_REPAIR_ARGS] } {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_args

# Mend slew with 2% of the limit in hand
repair_design -slew_margin 2

# The pass wires are kept from the repairs above. Give a pass repeater the
# next size where its far end comes within 2% of the 320 ps that the scan
# flops' D pins allow at SS. A detour round the final revision's buses took
# one a picosecond over.
set upsized 0
foreach repeater [get_cells pass_repeater_*] {
  set output [get_pins -of_objects $repeater -filter "direction == output"]
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if { $worst > 0.98 * 320.0 } {
    replace_cell $repeater BUFx6f_ASAP7_75t_R
    incr upsized
  }
}
puts "ECO: $upsized pass repeaters upsized for slew"

# Route the changed nets and fill the rows again
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_$::env(ECO_STEP)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
