# Spare cells of a laid-out level: clusters, share of the placed cells and
# reach (specification, section Spare cells)
#
# Reads the database of SPARE_STAGE (default 6_final) and writes
# spares.rpt into the level's reports. The reach is the largest distance,
# in x plus y, from any register of the level to the nearest spare register
# that is still free (its output unread). Exit 1 when the spares are under
# 1% or over 2% of the placed cells, when the reach exceeds SPARE_REACH_UM
# (the specification's aim for the level), when a cluster lacks a cell, or
# when a spare cell is not held against repair.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roles {reg en rst nand2 nor2 nand3 nor3 aoi21 oai21 ao21 xor2 inv0 inv1 buf2 buf4 dly0 dly1 hi lo}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# An output read by a cell outside the spare's own cluster or by a port
proc output_read { inst } {
  regexp {^(spare_c\d+_)} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] > 0 } {
        return 1
      }
      foreach load [$net getITerms] {
        if { $load ne $iterm && ![string match "$cluster*" [[$load getInst] getName]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set placed 0
set spare_count 0
set clusters [dict create]
set registers {}
set free_registers {}
set unheld {}
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] || [regexp -nocase {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    continue
  }
  incr placed
  set name [$inst getName]
  if { [regexp {^spare_c(\d+)_(\w+)$} $name -> cluster role] } {
    incr spare_count
    dict lappend clusters $cluster $role
    if { ![$inst isDoNotTouch] } {
      lappend unheld $name
    }
    if { [output_read $inst] } {
      lappend used $name
    } elseif { $role eq "reg" } {
      lappend free_registers [centre $inst]
    }
  } elseif { [regexp {^(SDFH|DFF)} $master_name] } {
    lappend registers [list $name {*}[centre $inst]]
  }
}

# Reach over every register of the level
set reach 0
set reach_from ""
set total 0.0
foreach register $registers {
  lassign $register name x y
  set best ""
  foreach spot $free_registers {
    set d [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if { $best eq "" || $d < $best } {
      set best $d
    }
  }
  if { $best eq "" } {
    set reach Inf
    break
  }
  set total [expr {$total + $best}]
  if { $best > $reach } {
    set reach $best
    set reach_from $name
  }
}

set incomplete {}
dict for {cluster members} $clusters {
  if { [lsort $members] ne [lsort $roles] } {
    lappend incomplete "spare_c$cluster"
  }
}
set share [expr {$placed > 0 ? 100.0 * $spare_count / $placed : 0.0}]
set reach_aim $::env(SPARE_REACH_UM)
set ok [expr {$share >= 1.0 && $share <= 2.0 && [llength $incomplete] == 0 && [llength $unheld] == 0 && [llength $free_registers] > 0 && $reach ne "Inf"}]
if { $ok && double($reach) / $dbu > $reach_aim } {
  set ok 0
}

set report [open $::env(REPORTS_DIR)/spares.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Spare cells of $::env(DESIGN_NAME), $stage"
  puts $channel [format "clusters           %d of %d cells each" [dict size $clusters] [llength $roles]]
  puts $channel [format "spare cells        %d of %d placed cells, %.2f%% (plan: 1%% to 2%%)" $spare_count $placed $share]
  puts $channel [format "free registers     %d" [llength $free_registers]]
  puts $channel [format "spare cells in use %d %s" [llength $used] [lrange $used 0 9]]
  if { [llength $registers] > 0 && $reach ne "Inf" } {
    puts $channel [format "reach              %.1f um (aim at most %s um), from %s; mean %.1f um over %d registers" \
      [expr {double($reach) / $dbu}] $reach_aim $reach_from [expr {$total / [llength $registers] / $dbu}] [llength $registers]]
  } else {
    puts $channel "reach              none: no free spare register"
  }
  puts $channel "incomplete         [llength $incomplete] [lrange $incomplete 0 9]"
  puts $channel "not held           [llength $unheld] [lrange $unheld 0 9]"
  puts $channel "spares: [expr {$ok ? "PASS" : "FAIL"}]"
}
close $report
if { !$ok } {
  exit 1
}
