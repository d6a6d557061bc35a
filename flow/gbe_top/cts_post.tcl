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

# Clock each pass stage in a window about the mean arrival of the top's clk
# registers at SS, from which the port budgets count. The north stage drives
# the pass outputs and comes 15 ps to 40 ps late, for the hold of those
# outputs, within the 62.5 ps that registers on port paths may stand from
# the mean. The south stage, which captures the pass inputs, stays within
# 20 ps after the mean. A stage first taps higher tree levels while it is
# later than its window, then gets delay buffers at its clock gate while it
# is earlier. Moved two levels up to come 34 ps early, the south stage came
# about 60 ps later on global routes than on placement wires, since the new
# clock wire from the upper level is long.
proc mean_of { arrivals pattern } {
  set times {}
  dict for {pin time} $arrivals {
    if { [string match $pattern [get_full_name $pin]] } {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc stage_offset { stage } {
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  return [expr {[mean_of $arrivals "$stage.*"] - [mean_of $arrivals "*"]}]
}
set stage_windows {u_pass_north {15 40} u_pass_south {-1000 20}}
dict for {stage window} $stage_windows {
  lassign $window earliest latest
  set gate [$block findInst $stage.u_data_gate.u_icg]
  set gate_clock [$gate findITerm CLK]
  for { set step 0 } { $step < 6 } { incr step } {
    set offset [stage_offset $stage]
    set driver ""
    foreach iterm [[$gate_clock getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $offset <= $latest || $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $upper
    estimate_parasitics -placement
    puts [format "Gated clock: %s was %.1f ps from the mean, now taps %s" $stage $offset [$upper getName]]
  }
  set location [$gate getLocation]
  for { set step 0 } { $step < 8 } { incr step } {
    set offset [stage_offset $stage]
    if { $offset >= $earliest } {
      break
    }
    set delay_net [odb::dbNet_create $block "${stage}_clock_delay_$step"]
    $delay_net setSigType CLOCK
    set delay_buffer [odb::dbInst_create $block $delay_master "${stage}_clock_delay_buffer_$step"]
    [$delay_buffer findITerm A] connect [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $delay_net
    [$delay_buffer findITerm Y] connect $delay_net
    $delay_buffer setLocation {*}$location
    $delay_buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    puts [format "Gated clock: %s was %.1f ps from the mean, delayed by one more buffer" $stage $offset]
  }
  puts [format "Gated clock: %s stands %.1f ps from the mean at SS" $stage [stage_offset $stage]]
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
