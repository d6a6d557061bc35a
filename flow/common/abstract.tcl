# Partition abstract and timing view

set corner $::env(ABSTRACT_CORNER)
set level $::env(DESIGN_NAME)
set views [file normalize $::env(WORK_HOME)/blocks]
file mkdir $views

# Take the routed design once it is newer than the placement, else the placed
# one. An ECO's folder holds the routed design alone.
set stage 3_place
set final $::env(RESULTS_DIR)/6_final.odb
set placed $::env(RESULTS_DIR)/3_place.odb
if { [file exists $final] && (![file exists $placed] || [file mtime $final] >= [file mtime $placed]) } {
  set stage 6_final
}

# Load one corner only, so that each view keeps its own clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Drop the driving cells, which the model would add into every arc
set source [open $::env(RESULTS_DIR)/$stage.sdc r]
set sdc_text [read $source]
close $source
set filtered [file join $::env(OBJECTS_DIR) abstract_$corner.sdc]
set sink [open $filtered w]
foreach line [split $sdc_text "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage eq "6_final" } {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) ${stage}_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Replace a view only when its content changed, so that an unchanged view
# keeps its date and the final top, which reads the views where they are,
# does not restart for it
proc place_view { written view } {
  if { [file exists $view] } {
    set streams {}
    foreach path [list $written $view] {
      set stream [open $path rb]
      lappend streams [read $stream]
      close $stream
    }
    if { [lindex $streams 0] eq [lindex $streams 1] } {
      file delete $written
      puts "Abstract: $view unchanged"
      return
    }
  }
  file rename -force $written $view
}

# Leave the clock source latency to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/.${level}_$corner.lib.new
place_view $views/.${level}_$corner.lib.new $views/${level}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/.$level.lef.new
  place_view $views/.$level.lef.new $views/$level.lef
}
puts "Abstract: $views/${level}_$corner.lib from $stage"
