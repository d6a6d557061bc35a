# Scan chain order by clock leaf

# The chains were stitched by place before the clock tree was built, so
# neighbours in a chain often hang under different clock gates or leaf
# buffers. Such a shift path lacks hold by the skew and by the derates on
# the clock paths that the two flops do not share. Each chain keeps its flops
# and its first and last flop, which the scan pins stand beside, and its
# inner flops are ordered by clock gate, then by leaf net, each group in its
# former order.
set block [ord::get_db_block]

# Find the next flop of a chain, or the scan output, through the buffers and
# inverter pairs that repair put on its nets. Gives the flop (or "out") and
# the count of inverters on the way.
proc scan_next { net out_net { depth 0 } { inverted 0 } } {
  if { $net eq $out_net } {
    return [list out $inverted]
  }
  if { $depth > 12 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" [[$inst getMaster] getName]] } {
      return [list $inst $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set found [scan_next $output $out_net [expr {$depth + 1}] [expr {$inverted + [string match "INV*" $master]}]]
    if { $found ne "" } {
      return $found
    }
  }
  return ""
}

# Name the clock gate above a leaf net, or the clock port
proc leaf_gate { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return "port"
    }
    set master [[$driver getMaster] getName]
    if { [string match "ICG*" $master] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return "?"
    }
    set net [$input getNet]
  }
  return "?"
}

set moved 0
set loose {}
set crossings_before 0
set crossings_after 0
foreach {clock first last} $::env(SCAN_CHAINS) {
  for { set chain $first } { $chain <= $last } { incr chain } {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if { $in_term eq "NULL" || $out_term eq "NULL" } {
      utl::error FLW 20 "Scan reorder: chain $chain has no scan pins."
    }

    # Walk the chain from its scan input to its scan output
    set members {}
    set net [$in_term getNet]
    set out_net [$out_term getNet]
    while { 1 } {
      lassign [scan_next $net $out_net] inst inverted
      if { $inst eq "" || [llength $members] > 2000 || $inverted % 2 } {
        utl::error FLW 21 "Scan reorder: chain $chain breaks after [llength $members] flops."
      }
      if { $inst eq "out" } {
        break
      }
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    if { [llength $members] < 4 } {
      continue
    }

    # Group the inner flops by gate and leaf, in the order each group first appears
    set groups [dict create]
    set keys {}
    foreach inst [lrange $members 1 end-1] {
      set leaf [[$inst findITerm CLK] getNet]
      set key [list [leaf_gate $leaf] [$leaf getName]]
      dict lappend groups $key $inst
    }
    set gate_order {}
    dict for {key insts} $groups {
      set gate [lindex $key 0]
      if { $gate ni $gate_order } {
        lappend gate_order $gate
      }
    }
    set inner {}
    foreach gate $gate_order {
      dict for {key insts} $groups {
        if { [lindex $key 0] eq $gate } {
          lappend inner {*}$insts
        }
      }
    }
    set order [concat [list [lindex $members 0]] $inner [list [lindex $members end]]]

    # Count the shift paths between leaf nets before and after
    foreach {list counter} [list $members crossings_before $order crossings_after] {
      for { set index 1 } { $index < [llength $list] } { incr index } {
        set previous [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
        if { $previous ne [[[lindex $list $index] findITerm CLK] getNet] } {
          incr $counter
        }
      }
    }

    # Reconnect each scan input to the new predecessor's output
    for { set index 1 } { $index < [llength $order] } { incr index } {
      set inst [lindex $order $index]
      set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      set si [$inst findITerm SI]
      if { [$si getNet] ne $source } {
        lappend loose [[$si getNet] getName]
        $si disconnect
        $si connect $source
        incr moved
      }
    }
  }
}

# Take out the buffers of former links, which now drive nothing
set removed 0
while { $loose ne "" } {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if { $input ne "NULL" } {
    lappend loose [$input getName]
  }
}
puts "Scan reorder: $removed buffers of former links taken out"
puts "Scan reorder: $moved scan inputs reconnected, shift paths between leaf nets $crossings_before before, $crossings_after after"
