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

# Add a pair of M7 columns on the centre line of the bank column, VSS on the
# line and VDD east of it. The static IR analysis feeds each bank's current
# into its M6 pins at the bank's centre, which lies 4.6 to 6.2 um along the
# 0.288 um pins from the nearest regular columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_box [[$block findInst u_bank0] getBBox]
set bank_center [expr {([$bank_box xMin] + [$bank_box xMax]) / 2.0 / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 \
  -offset [expr {$bank_center - $core_x0}] -number_of_straps 1

# M8 at twice the density of M9 and at its widest, 2 um, so that no M7
# column runs more than 5.4 um to an M8 strap of its net
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -spacing 1.2 -pitch 21.6 -offset 4.32
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Space the V6 and V8 cuts wider than the default arrays, which break the cut spacing rules
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 columns. Straps of a
# macro grid of their own would take the place of the core columns' V6 cuts
# into the pins without a warning, so the columns stay in the core grid.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells {trie_bank aggregator} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078
