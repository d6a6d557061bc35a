# Outline from the scan-inserted netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set keep_pattern [expr {[info exists ::env(SCAN_KEEP_PATTERN)] ? $::env(SCAN_KEEP_PATTERN) : ""}]

# Round a length up to a multiple of the grid step
proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Sum cells at their scan twin's area, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [string match "DFFHQN*" $master_name] && !($keep_pattern ne "" && [regexp -- $keep_pattern [$inst getName]]) } {
    regsub {^DFFHQN} $master_name SDFH master_name
    set master [$db findMaster $master_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep every edge on the row and track grid
set row_step 2.16
set column_step 0.432
set margin $::env(CORE_MARGIN_UM)

if { [info exists ::env(CORE_HEIGHT_UM)] } {
  set utilization [expr {$::env(UTILIZATION_PCT) / 100.0}]
  set core_height [snap_up $::env(CORE_HEIGHT_UM) $row_step]
  set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] $column_step]
} else {
  # Build the top around the partitions, the channels and the strips
  set bank_master [$db findMaster trie_bank]
  set aggregator_master [$db findMaster aggregator]
  set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
  set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
  set aggregator_width [expr {double([$aggregator_master getWidth]) / $dbu}]
  set aggregator_height [expr {double([$aggregator_master getHeight]) / $dbu}]
  set column_height [expr {4 * $bank_height + 3 * $::env(CHANNEL_UM)}]
  set core_width [snap_up [expr {$::env(WEST_STRIP_UM) + $bank_width + $::env(CHANNEL_UM) + $aggregator_width + $::env(EAST_STRIP_UM)}] $column_step]
  set core_height [expr {round((($core_width + 2 * $margin) / $::env(DIE_ASPECT) - 2 * $margin) / $row_step) * $row_step}]
  set strips [expr {$core_height - max($column_height, $aggregator_height)}]
  if { $strips < 2 * $::env(MIN_STRIP_UM) } {
    utl::error FLW 10 "Outline: [format %.1f $strips] um left for the north and south strips."
  }
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
set core_area [expr {$core_width * $core_height}]
puts [format "Outline: cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
