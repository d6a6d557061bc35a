# Stage timing and size report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Take wire values from the furthest step that the stage reached
if { $stage eq "4_cts" } {
  estimate_parasitics -placement
} elseif { $stage eq "5_1_grt" } {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) ${stage}_extracted.spef]
  write_spef $spef
  read_spef $spef
}

# Summarize setup at the slow corner and hold at the fast one
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "Stage %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $setup_wns $setup_tns $hold_wns $hold_tns]

# Count cells, buffers and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr cells
  if { [regexp {^(BUF|HB)} $name] } {
    incr buffers
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Stage %s: %d cells (%d buffers), %.1f um2" $stage $cells $buffers $area]

# Write the worst paths and the tree for reading
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_clock_skew -digits 1 > $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Stage $stage: paths in $report"
