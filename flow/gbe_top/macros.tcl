# Partition placement at the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(CHANNEL_UM)

# Round down to the row and track grid
proc snap { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set bank_master [[ord::get_db] findMaster trie_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set aggregator_master [[ord::get_db] findMaster aggregator]
set aggregator_height [expr {double([$aggregator_master getHeight]) / $dbu}]
set column_height [expr {4 * $bank_height + 3 * $channel}]

# Stack the banks in a column, u_bank0 at the top, centred between the north and south strips
set column_x [snap [expr {$core_x0 + $::env(WEST_STRIP_UM)}] 0.432]
set column_top [expr {[snap [expr {($core_y0 + $core_y1 + $column_height) / 2.0}] 2.16]}]
for { set index 0 } { $index < 4 } { incr index } {
  set y [expr {$column_top - ($index + 1) * $bank_height - $index * $channel}]
  place_macro -macro_name u_bank$index -location [list $column_x $y] -orientation R0
}

# Put the aggregator east of the spine, level with the column
set aggregator_x [snap [expr {$column_x + $bank_width + $channel}] 0.432]
set aggregator_y [expr {$column_top - $column_height + ($column_height - $aggregator_height) / 2.0}]
set aggregator_y [snap $aggregator_y 2.16]
place_macro -macro_name u_aggregator -location [list $aggregator_x $aggregator_y] -orientation R0

# Keep the middle channel free of cells for the key cache buses of the final
# revision, except under the pass band, where its rows hold the pass wires'
# repeaters. The other rows are cut out rather than blocked, because the taps
# that tapcell puts into blocked rows fail the placement check.
set channel_y0 [expr {$column_top - 2 * $bank_height - 2 * $channel}]
set channel_x0 [expr {int(round($column_x * $dbu))}]
set channel_x1 [expr {int(round(($column_x + $bank_width) * $dbu))}]
set band_x1 [expr {int(round(($column_x + $bank_width - $::env(PASS_BAND_EAST_GAP_UM)) * $dbu))}]
set band_x0 [expr {$band_x1 - int(round($::env(PASS_BAND_UM) * $dbu))}]
set channel_low [expr {int(round($channel_y0 * $dbu))}]
set channel_high [expr {int(round(($channel_y0 + $channel) * $dbu))}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $channel_low || [$box yMin] >= $channel_high } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set end_x [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($channel_x0 - $origin_x) / $site_width}]
  set east_x [expr {$origin_x + int(ceil(double($channel_x1 - $origin_x) / $site_width)) * $site_width}]
  set east_sites [expr {($end_x - $east_x) / $site_width}]
  set band_start [expr {$origin_x + int(ceil(double($band_x0 - $origin_x) / $site_width)) * $site_width}]
  set band_sites [expr {($band_x1 - $band_start) / $site_width}]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  if { $band_sites > 0 } {
    odb::dbRow_create $block ${name}_band $site $band_start $origin_y $orient HORIZONTAL $band_sites $site_width
  }
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts "Partitions: column at x [format %.3f $column_x], top [format %.3f $column_top], aggregator at x [format %.3f $aggregator_x], $cut rows cut at the middle channel"
