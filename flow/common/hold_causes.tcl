# Hold causes before repair

source $::env(SCRIPTS_DIR)/load.tcl
set after_routing [expr {[info exists ::env(HOLD_CAUSES_STAGE)] && $::env(HOLD_CAUSES_STAGE) eq "grt"}]
if { $after_routing } {
  # Route the repaired tree globally, as the routing stage does before its repair
  set stage 4_cts
  load_design $stage.odb 4_cts.sdc
  if { [info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne "" } {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  set stage 4_1_cts_unrepaired
  load_design $stage.odb 4_cts.sdc
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set wires "placement wires"
}

# Free the scan enable, as the repair sessions do
unset_case_analysis [get_ports scan_en]

set margin [expr {[info exists ::env(HOLD_CAUSES_MARGIN)] ? $::env(HOLD_CAUSES_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set report_path $::env(REPORTS_DIR)/[expr {$after_routing ? "5_hold_causes" : "4_hold_causes"}].rpt
set block [ord::get_db_block]

# Find the clock gate or port above a register
set ::gate_of_net [dict create]
proc gate_of_net { net } {
  if { [dict exists $::gate_of_net $net] } {
    return [dict get $::gate_of_net $net]
  }
  set gate "?"
  foreach bterm [$net getBTerms] {
    set gate "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      set gate [$inst getName]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input [$inst findITerm A]
      set gate [gate_of_net [$input getNet]]
    }
  }
  dict set ::gate_of_net $net $gate
  return $gate
}

proc register_gate { pin } {
  set inst [get_full_name [$pin instance]]
  set db_inst [[ord::get_db_block] findInst $inst]
  if { $db_inst eq "NULL" } {
    return "?"
  }
  foreach name {CLK clk} {
    set iterm [$db_inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [gate_of_net [$iterm getNet]]
    }
  }
  return "?"
}

# Name the group of one end of a path
proc unit_of { name } {
  set parts [split $name "."]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(level)"}]
}
proc end_key { pin is_start } {
  if { [get_property $pin is_port] } {
    regsub {\[\d+\]$} [get_full_name $pin] {} base
    return "port $base"
  }
  set inst [$pin instance]
  set cell [get_property [get_property $inst liberty_cell] name]
  set kind [expr {[string match "fakeram*" $cell] ? "SRAM" : "register"}]
  if { $is_start } {
    return "[unit_of [get_full_name $inst]] $kind"
  }
  regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} pin_name
  return "[unit_of [get_full_name $inst]] $kind $pin_name"
}

# Take the early rise arrival at a register's clock pin as its launch latency
set ::launch_of [dict create]
proc launch_latency { pin } {
  if { [get_property $pin is_port] } {
    return 0.0
  }
  set clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input" -quiet]
  set clock_pin [lsearch -inline -all -exact -not [lmap item $clock_pin {
    expr {[sta::is_clock $item] ? $item : ""}}] ""]
  if { $clock_pin eq "" } {
    return 0.0
  }
  set clock_pin [lindex $clock_pin 0]
  if { [dict exists $::launch_of $clock_pin] } {
    return [dict get $::launch_of $clock_pin]
  }
  with_output_to_variable text { report_arrival -scene fast -digits 3 $clock_pin }
  set latency 0.0
  regexp {\^\) r ([-0-9.]+):} $text -> latency
  dict set ::launch_of $clock_pin $latency
  return $latency
}

set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin \
  -group_path_count 1000000 -endpoint_path_count 1]
set groups [dict create]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set path_arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set path_capture [expr {[$path_end target_clk_delay] * 1e12}]
  set path_launch [launch_latency $start]
  set path_crpr [expr {[$path_end check_crpr] * 1e12}]
  set path_hold [expr {[$path_end margin] * 1e12}]
  set start_key [end_key $start 1]
  set end_key [end_key $end 0]
  set key "$start_key -> $end_key"
  set is_register_pair [expr {![get_property $start is_port] && ![get_property $end is_port]}]
  if { $is_register_pair && [string match "* register" $start_key] && [string match "* register *" $end_key] } {
    set same [expr {[register_gate $start] eq [register_gate $end] ? "same gate" : "other gate"}]
    append key " ($same)"
  }
  set path_data [expr {$path_arrival - $path_launch}]
  set sample [list [get_full_name $start] [get_full_name $end] $slack $path_launch $path_capture $path_crpr $path_data $path_hold]
  if { ![dict exists $groups $key] } {
    dict set groups $key [dict create count 0 lack 0.0 worst 1e9 launch 0.0 capture 0.0 crpr 0.0 data 0.0 hold 0.0 sample $sample]
  }
  dict with groups $key {
    incr count
    set lack [expr {$lack + $margin - $slack}]
    if { $slack < $worst } {
      set worst $slack
      set sample $sample
    }
    foreach {name value} [list launch $path_launch capture $path_capture crpr $path_crpr data $path_data hold $path_hold] {
      set $name [expr {[set $name] + $value}]
    }
  }
}

# List the groups by the delay that they lack in all
set rows {}
dict for {key values} $groups {
  lappend rows [list $key [dict get $values lack] $values]
}
set out [open $report_path w]
set header [format "Hold ends under the %.1f ps repair margin at the fast corner, %s with %s: %d ends in %d groups" \
  $margin $stage $wires [llength $paths] [dict size $groups]]
puts $out $header
puts $header
puts $out [format "%-72s %6s %9s %7s %7s %7s %6s %6s %6s %6s" group ends "lack ps" worst launch capture skew crpr data hold]
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row key lack values
  set count [dict get $values count]
  set mean {}
  foreach name {launch capture crpr data hold} {
    dict set mean $name [expr {[dict get $values $name] / $count}]
  }
  set line [format "%-72s %6d %9.0f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f" $key $count $lack [dict get $values worst] \
    [dict get $mean launch] [dict get $mean capture] [expr {[dict get $mean capture] - [dict get $mean launch]}] \
    [dict get $mean crpr] [dict get $mean data] [dict get $mean hold]]
  puts $out $line
  puts $line
}
puts $out "\nWorst end of each group: start, end, slack, launch, capture, crpr, data, hold (ps)"
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row key lack values
  lassign [dict get $values sample] start end slack launch capture crpr data hold
  puts $out [format "%s\n  %s -> %s: %.1f %.1f %.1f %.1f %.1f %.1f" $key $start $end $slack $launch $capture $crpr $data $hold]
}
close $out
puts "Hold causes: $report_path"
