# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps for the cells of the strips and channels
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# M7 columns at a regular pitch carry M8 down to the M6 straps, the
# partitions' pins included. The pass wires run between them.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Space the V6 and V8 cuts wider than the default arrays, which break the cut spacing rules
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 columns
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells {trie_bank aggregator} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078
