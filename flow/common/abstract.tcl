# Partition abstract and timing view

set corner $::env(ABSTRACT_CORNER)
set level $::env(DESIGN_NAME)
set views [file normalize $::env(WORK_HOME)/blocks]
file mkdir $views

# Load one corner only, so that each view keeps its own clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Drop the driving cells, which the model would add into every arc
set source [open $::env(RESULTS_DIR)/3_place.sdc r]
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
estimate_parasitics -placement

# Leave the clock source latency to the top
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "Abstract: $views/${level}_$corner.lib"
