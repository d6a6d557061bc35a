# Synthesis of one level

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

# Read the slow libraries in the order given, RVT first and the SRAMs last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells that the layout flow cannot use or scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep flops RVT
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}

set_thread_count 4

# Read the sources; the top sees the partitions as hardened blocks
if {$level eq "gbe_top"} {
  read_rtl -top $level -blackbox trie_bank -blackbox aggregator $sources
  set_reset_inputs {rst_n csr_rst_n}
} else {
  read_rtl -top $level $sources
  set_reset_inputs rst_n
}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those held open
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Keep both tie cells of each revision bit, the one that nothing reads too,
# so that a change of metal alone can select the other
set ties [get_cells -quiet -hierarchical {*u_rev_lo *u_rev_hi}]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

# Keep the reset synchronizers' bypass cells, so that no gate behind them
# reads the raw reset pin
set bypass [get_cells -quiet -hierarchical {*u_bypass *u_test_mode_n}]
if {[llength $bypass] > 0} {
  set_dont_touch $bypass
}

synthesize -stages $out_dir/stages

# Write the reports
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Check the SLVT share before the netlist is handed on
set cell_count [llength [get_cells *]]
set slvt_count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt_count $cell_count $slvt_share]
if {$slvt_share >= 35.0} {
  puts "SLVT share over 35%, no netlist written"
  exit 1
}

write_netlist $out_dir/$level.v
