# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set keep_pattern [expr {[info exists ::env(SCAN_KEEP_PATTERN)] ? $::env(SCAN_KEEP_PATTERN) : ""}]

# Map each plain flop to its scan twin of the same strength
set twin_of {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Find the scan enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# Stop on a flop that has no twin, because it would be left out of every chain
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![string match "DFF*" $master_name] } {
    continue
  }
  set name [$inst getName]
  if { $keep_pattern ne "" && [regexp -- $keep_pattern $name] } {
    lappend kept $name
    continue
  }
  if { ![dict exists $twin_of $master_name] } {
    utl::error FLW 1 "Scan swap: no scan twin for $master_name ($name)."
  }

  # Record the connections and the place of the old flop
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # Create the twin under the same name and wire it back
  set twin [$db findMaster [dict get $twin_of $master_name]]
  set new_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$new_inst findITerm $pin] connect $net
    }
  }
  [$new_inst findITerm SE] connect $scan_en_net
  $new_inst setLocation {*}$location
  $new_inst setOrient $orient
  if { $status ne "NONE" } {
    $new_inst setPlacementStatus $status
  }
  incr swapped
}

# Put every clock gate test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    set pin [$inst findITerm SE]
    if { [$pin getNet] ne $scan_en_net } {
      $pin disconnect
      $pin connect $scan_en_net
      incr gates
    }
  }
}

puts "Scan swap: $swapped flops swapped, [llength $kept] kept ($kept), $gates clock gates moved to scan_en"
