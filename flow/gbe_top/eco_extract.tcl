# Wire extraction of the routed top

# Read the layout from its DEF, since only the router reads its database
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_STAGE).def

# Give the cuts the kit's via resistance in ohms, the values of the
# platform's setRC.tcl. The technology LEF has none, and without them the
# wires read about a quarter less resistance than at sign-off.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(ECO_STAGE).spef
