# Timing of the repaired top

# Report every mode and corner after the ECO as before it
source [file join [file dirname [info script]] eco_timing.tcl]
report_scenes after $scenes
