# DEF of a placed stage

set stage 3_place
if {[info exists ::env(DEF_STAGE)]} {
  set stage $::env(DEF_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
