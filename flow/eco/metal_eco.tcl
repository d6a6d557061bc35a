# Metal-only ECO on a released level's routed database
#
# Reads eco_start.odb, the release's 6_final.odb copied into this ECO's
# results, applies the change script ECO_CHANGE_TCL (its edits use
# eco_procs.tcl), takes the wires of every touched net out, routes them
# again globally and in detail, and writes 6_1_fill.odb for the final report
# and the GDS. It fails if any cell was added, removed, moved, flipped or
# resized, since only metal and vias may change.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(FLOW_DIR)/eco/eco_procs.tcl

set block [ord::get_db_block]

# Every cell as it stands before the change
proc cell_state { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}
set before [cell_state $block]

# The routing layers and adjustments of the level's own global route
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

global_route -start_incremental
source $::env(ECO_CHANGE_TCL)
set rerouted {}
foreach net $::eco::touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
global_connect

# Only metal may have changed
set after [cell_state $block]
set changed {}
dict for {name state} $before {
  if { ![dict exists $after $name] } {
    lappend changed "$name removed"
  } elseif { [dict get $after $name] ne $state } {
    lappend changed "$name [dict get $after $name], was $state"
  }
}
dict for {name state} $after {
  if { ![dict exists $before $name] } {
    lappend changed "$name added"
  }
}

set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
foreach channel [list stdout $report] {
  puts $channel "ECO $::env(ECO_NAME) on $::env(DESIGN_NAME): [file tail $::env(ECO_CHANGE_TCL)]"
  foreach line $::eco::log {
    puts $channel "  edit: $line"
  }
  puts $channel "spare cells used: [llength $::eco::used] [lsort $::eco::used]"
  puts $channel "nets rerouted: [llength $rerouted] [lsort $rerouted]"
  puts $channel "cells added, removed, moved or resized: [llength $changed] [lrange $changed 0 9]"
  set unrouted [expr {[design_is_routed] ? 0 : 1}]
  puts $channel "routed: [expr {$unrouted ? "no" : "yes"}]"
}
close $report
if { [llength $changed] > 0 || $unrouted || [llength $::eco::log] == 0 } {
  utl::error FLW 44 "ECO: the change is not metal-only, left nets open or changed nothing; see 6_eco.rpt."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
