# Hold repair of missed ends only

# Have every repair of the session pad only the ends that miss the hold
# margin. By default laypnr also pads ends that meet it narrowly, and after
# global routing that took about 3,000 buffers for 28 ends under the margin
# at the top.
if { [info commands repair_timing_helper_base] eq "" } {
  rename repair_timing_helper repair_timing_helper_base
  proc repair_timing_helper { args } {
    repair_timing_helper_base -hold_missed_only {*}$args
  }
}
