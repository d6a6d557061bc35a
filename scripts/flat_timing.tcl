# Flat timing across the levels

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set signoff_dir $::env(FLAT_SIGNOFF_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavour [dict get {SS SS FF FF TT TT} $corner]
puts "flat timing: mode $mode, corner $corner, top from $top_dir"

# Read the cells of the corner and the two SRAMs
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Link the final netlists of every level as one design
foreach level {trie_bank aggregator} {
  read_verilog $signoff_dir/$level/layout/final.v
}
read_verilog $top_dir/layout/final.v
link_design gbe_top

# Annotate each level's own extraction
read_spef $top_dir/parasitics/$corner.spef
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $instance $signoff_dir/trie_bank/parasitics/$corner.spef
}
read_spef -path u_aggregator $signoff_dir/aggregator/parasitics/$corner.spef

# Constrain as the top after its clock tree, so that port budgets count
# from the mean clock arrival, and propagate every clock
set ::clock_tree_built 1
read_sdc constraints/gbe_top.$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths both ways
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
puts [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $setup_tns $hold]
