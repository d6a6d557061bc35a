# Procedures of a metal-only ECO on a routed level
#
# A change script (eco/rehearsal/*.tcl and later ones) names its edits with
# these procedures. Each records the nets whose pins it changed in
# ::eco::touched, whose wires the ECO stage then takes out and routes again,
# and each edit is listed in ::eco::log. No procedure adds, moves, resizes or
# removes a cell: new logic comes from the spare clusters, which stand
# placed and filled round already.

namespace eval eco {
  variable touched {}
  variable log {}
  variable used {}
}

proc eco::note { text } {
  variable log
  lappend log $text
  puts "ECO: $text"
}

proc eco::touch { net } {
  variable touched
  if { $net ne "NULL" && [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}

# The net on an instance's output pin, created if the pin is open
proc eco::output_net { inst } {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      if { [$iterm getNet] eq "NULL" } {
        set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_[[$iterm getMTerm] getName]"]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
        eco::note "net [$net getName] created on [$inst getName]/[[$iterm getMTerm] getName]"
      }
      return [$iterm getNet]
    }
  }
  utl::error FLW 40 "ECO: [$inst getName] has no output pin."
}

# Connect an instance pin to a net, leaving its former net. Spare cells,
# revision ties and their nets are held (dont_touch) against repair; the
# hold is lifted for the edit alone and set again after it.
proc eco::connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 41 "ECO: [$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  set held {}
  foreach object [list $inst $old $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  eco::touch $old
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  eco::note "[$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# Move every load of one net onto another
proc eco::move_loads { from to } {
  set moved 0
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $to
      incr moved
    }
  }
  return $moved
}

# The nearest spare of a master whose output nothing reads, in the cluster
# nearest to a point in um; it is then marked as used
proc eco::take_spare { master x y } {
  variable used
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best NULL
  set best_d 0
  foreach inst [$block getInsts] {
    if { ![string match "spare_c*" [$inst getName]] || [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [lsearch -exact $used [$inst getName]] >= 0 } {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
        set read 1
      }
    }
    if { $read } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x * $dbu) + abs($iy - $y * $dbu)}]
    if { $best eq "NULL" || $d < $best_d } {
      set best $inst
      set best_d $d
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 42 "ECO: no free spare $master."
  }
  lappend used [$best getName]
  eco::note "spare [$best getName] ($master) taken, [format %.1f [expr {double($best_d) / $dbu}]] um from ($x, $y)"
  return $best
}

# Revision field of CONFIG: each bit has a low and a high tie cell side by
# side (RTL, top_csr_core). Move the bit's loads onto the tie of the wanted
# value. Gives the number of bits changed.
proc eco::set_revision { value } {
  set block [ord::get_db_block]
  set changed 0
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set ties {}
    foreach inst [$block getInsts] {
      if { [regexp "g_revision\\\\?\\\[$bit\\\\?\\\]\\.u_rev_(lo|hi)\$" [$inst getName] -> kind] } {
        dict set ties $kind $inst
      }
    }
    if { [dict size $ties] != 2 } {
      utl::error FLW 43 "ECO: revision bit $bit has [dict size $ties] tie cells, 2 expected."
    }
    set want [expr {($value >> $bit) & 1 ? "hi" : "lo"}]
    set other [expr {$want eq "hi" ? "lo" : "hi"}]
    set from [eco::output_net [dict get $ties $other]]
    set to [eco::output_net [dict get $ties $want]]
    set moved 0
    foreach iterm [$from getITerms] {
      if { [$iterm isInputSignal] } {
        incr moved
      }
    }
    if { $moved > 0 } {
      eco::move_loads $from $to
      eco::note "revision bit $bit: $moved loads moved from [[dict get $ties $other] getName] to [[dict get $ties $want] getName]"
      incr changed
    }
  }
  return $changed
}
