# Top clock tree repair

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Delay the csr_clk root until its registers are clocked with the clk
# registers. In shift mode both clocks come from one tester clock, and the
# clk tree is longer by the partitions' insertion delay.
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_pin [$block findBTerm csr_clk]
set root_net [$clock_pin getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set delay_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$delay_master getWidth])}]
set delay_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$delay_master getHeight])}]
set clk_arrival [mean_clock_arrival clk slow]
set delays 0
while { $clk_arrival - [mean_clock_arrival csr_clk slow] > 10 && $delays < 40 } {
  set tree_net [odb::dbNet_create $block "csr_clk_delay_$delays"]
  $tree_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set delay_buffer [odb::dbInst_create $block $delay_master "csr_clk_delay_buffer_$delays"]
  [$delay_buffer findITerm A] connect $root_net
  [$delay_buffer findITerm Y] connect $tree_net
  $delay_buffer setLocation $delay_x $delay_y
  $delay_buffer setPlacementStatus PLACED
  incr delays
  estimate_parasitics -placement
}
puts [format "Clock balance: %d buffers at the csr_clk root, mean arrival clk %.1f ps, csr_clk %.1f ps at SS" \
  $delays $clk_arrival [mean_clock_arrival csr_clk slow]]

# Bring each pass stage's gated clock to the mean arrival of the top's clk
# registers, one tree level at a time. The tree builder balances the subtree
# behind a clock gate coarsely, and the north stage had come 90 ps late,
# over the skew allowed between the registers of the port paths.
proc mean_of { arrivals pattern } {
  set times {}
  dict for {pin time} $arrivals {
    if { [string match $pattern [get_full_name $pin]] } {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach stage {u_pass_north u_pass_south} {
  set gate_clock [[$block findInst $stage.u_data_gate.u_icg] findITerm CLK]
  for { set step 0 } { $step < 4 } { incr step } {
    set arrivals [dict get [::clock_arrival::sinks clk] slow]
    set late [expr {[mean_of $arrivals "$stage.*"] - [mean_of $arrivals "*"]}]
    set driver ""
    foreach iterm [[$gate_clock getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $late < 20 || $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    estimate_parasitics -placement
    puts [format "Gated clock: %s was %.1f ps late, now taps %s" $stage $late [$upper getName]]
  }
}

# Free the scan enable so that hold repair also sees the shift paths. Its
# own paths are cut, because it holds still in every mode that is signed off,
# and its func-mode budget on the core clock would stall setup repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Order each chain by clock gate and leaf
source $::env(FLOW_DIR)/common/scan_reorder.tcl

# Keep the database before repair, for the report of hold causes
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "Clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
