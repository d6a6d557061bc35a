# Placed timing and size report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt

# Summarize setup at the slow corner and hold at the fast one
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# Count cells by kind and threshold voltage
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 slvt 0 lvt 0 buffers 0 macros 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
    continue
  }
  if { [string match "TAPCELL*" $name] } {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [string match "SDFH*" $name] || [string match "DFF*" $name] } {
    dict incr counts flops
  }
  if { [string match "*_SL" $name] } {
    dict incr counts slvt
  } elseif { [string match "*_L" $name] } {
    dict incr counts lvt
  }
  if { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffers
  }
}
set cells [dict get $counts cells]
puts [format "Placed: %d cells (%d flops, %d buffers), %.1f um2, SLVT %.1f%%, LVT %.1f%%" \
  $cells [dict get $counts flops] [dict get $counts buffers] $cell_area \
  [expr {100.0 * [dict get $counts slvt] / $cells}] [expr {100.0 * [dict get $counts lvt] / $cells}]]

# Write the worst paths for reading
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Placed: paths in $report"
