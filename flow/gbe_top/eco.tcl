# Timing ECO on the routed top

# Time the router's database in every mode and corner as sign-off does
source [file join [file dirname [info script]] eco_timing.tcl]
report_scenes before $scenes

# Take the fillers out so that new and resized cells find room
remove_fillers
global_route -start_incremental

# Repair hold in every mode and corner, keeping setup in all of them above
# the flow's setup aim, which hold cells on out_ready had cut from 158.5 ps
# to 130.2 ps at SS in the ECO's own timing. The make rule may add options
# of the router's own in ECO_REPAIR_ARGS.
set repair_args {}
if { [env_var_exists_and_non_empty ECO_REPAIR_ARGS] } {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_args

# Mend slew with 7% of the limit in hand, so that every pin stays at least
# 20 ps under the 320 ps that the scan flops' D pins allow at SS
repair_design -slew_margin 7
set slew_aim [expr {0.93 * 320.0}]

# The pass wires are kept from the repairs above. Give a pass repeater the
# next size where its far end comes within that margin, and a pass driver
# the largest inverter where its repeater's input does. A detour round the
# final revision's buses had left a repeater input 9.6 ps under the limit.
proc worst_load_slew { pin } {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
set upsized 0
set drivers 0
foreach repeater [get_cells pass_repeater_*] {
  set input [get_pins -of_objects $repeater -filter "direction == input"]
  if { [get_property $input slew_max] > $slew_aim } {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if { [get_property $driver ref_name] ne "INVx13_ASAP7_75t_R" } {
      replace_cell $driver INVx13_ASAP7_75t_R
      incr drivers
    }
  }
  if { [worst_load_slew [get_pins -of_objects $repeater -filter "direction == output"]] > $slew_aim } {
    replace_cell $repeater BUFx6f_ASAP7_75t_R
    incr upsized
  }
}
puts "ECO: $drivers pass drivers upsized for slew"
puts "ECO: $upsized pass repeaters upsized for slew"

# Route the changed nets and fill the rows again
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_$::env(ECO_STEP)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
