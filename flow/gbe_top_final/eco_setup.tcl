# Setup recovery on the routed final top, after the hold ECO
#
# Hold repair places its delay cells where the clocks of the tree stage
# ask for them, and later stages move the clocks. A delay cell that a
# setup path under the flow's aim now passes, and whose every hold path
# keeps the hold margin without it, is taken out. Each cell's own delay at
# SS on the setup path bounds what its removal costs hold at any corner.
# Only cells named hold<N> (hold repair's own) are judged.

source [file join [file dirname [info script]] .. gbe_top eco_timing.tcl]
report_scenes before $scenes

set aim $::env(SETUP_SLACK_MARGIN)
set margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_HOLD_GUARD)}]
set setup_scenes [lsearch -all -inline $scenes func_*]

# Delay cells on the setup paths under the aim, with their delay there
set delays [dict create]
foreach scene $setup_scenes {
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 2000 -endpoint_path_count 1 -slack_max $aim] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell ne "" && [regexp {^hold\d+$} [get_full_name $cell]] && [get_property $pin direction] eq "output" && $previous ne "" } {
        set name [get_full_name $cell]
        set delay [expr {$arrival - $previous}]
        if { ![dict exists $delays $name] || [dict get $delays $name] < $delay } {
          dict set delays $name $delay
        }
      }
      set previous $arrival
    }
  }
}

# Keep those whose hold paths would fall under the margin without them
set removed {}
foreach name [lsort [dict keys $delays]] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $scenes -through $output -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    continue
  }
  set left [expr {$worst - [dict get $delays $name]}]
  puts [format "ECO setup: %s, %.1f ps on a setup path, hold slack %.1f ps, %.1f ps without it: %s" \
    $name [dict get $delays $name] $worst $left [expr {$left >= $margin ? "removed" : "kept"}]]
  if { $left >= $margin } {
    lappend removed $name
  }
}
puts "ECO setup: [llength $removed] of [dict size $delays] delay cells on setup paths under $aim ps removed"

if { [llength $removed] > 0 } {
  # The nets on both sides of each removed cell; the one that stays is
  # routed again
  set block [ord::get_db_block]
  set joined {}
  foreach name $removed {
    foreach iterm [[$block findInst $name] getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend joined [[$iterm getNet] getName]
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach name $joined {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_setup_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
