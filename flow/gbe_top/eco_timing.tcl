# Sign-off timing of the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read the libraries of every sign-off corner, each with the partitions'
# views of that corner
set corners {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES}
foreach {corner libraries} $corners {
  foreach library $::env($libraries) {
    read_liberty $library
  }
}
log_cmd read_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

# Read the wires that the open extractor found in the same layout, as
# sign-off does. The kit has one set of rules, so every corner takes the same
# file. The router's own extraction gives about 8% more capacitance, and on
# its wires shift hold at SS read 6 to 14 ps high on the paths to repair.
set spef $::env(OBJECTS_DIR)/$::env(ECO_STAGE).spef
read_spef -name routed $spef

# Time each sign-off mode at each corner as a mode of its own, so that the
# port budgets of a corner count from a register near that corner's mean
# clock arrival. The budgets follow the built tree.
set ::clock_tree_built 1
set scenes {}
foreach mode $::env(ECO_MODES) {
  foreach {corner libraries} $corners {
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty $::env($libraries) -spef routed
    read_sdc -mode $scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$mode.sdc
    set_propagated_clock [all_clocks]
    lappend scenes $scene
  }
}

# Read the wires again, because a load that an SDC sets after asking for a
# clock arrival is timed wrongly until then
read_spef -name routed $spef

# Report the worst slack of each scene, at registers and partition pins and
# at output ports apart. The timer counts an output's -reference_pin as a
# capture clock (early arrival, with reconvergence credit), where sign-off
# takes its late arrival, so outputs read up to 75 ps worse here.
proc report_scenes { label scenes } {
  puts "ECO $label: mode   corner  setup WNS  hold WNS  output setup  output hold (ps)"
  foreach scene $scenes {
    set slacks {}
    foreach ends [list [all_registers -data_pins] [all_outputs]] {
      foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $scene -to $ends] {
          set slack [get_property $path slack]
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
          }
        }
        lappend slacks [expr { $worst eq "" ? "-" : [format %.1f $worst] }]
      }
    }
    lassign [split $scene _] mode corner
    puts [format "ECO %s: %-6s %-6s %10s %9s %13s %12s" $label $mode $corner {*}$slacks]
  }
  puts "ECO $label: [sta::max_slew_violation_count] slew violations"
}
