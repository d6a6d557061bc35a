# Port tie cells

# Give each constant output port a tie cell of its own. The buffer removal
# ahead of placement joins all constant outputs to one tie net, which shorts
# those pins together for any level that reads this one as a block. Every
# tie net is named after its port, so that no net keeps another port's name.
set block [ord::get_db_block]
set core [$block getCoreArea]
set split 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  set cells [$net getITerms]
  if { [llength $ports] < 2 || [llength $cells] != 1 } {
    continue
  }
  set tie [[lindex $cells 0] getInst]
  set master [$tie getMaster]
  if { ![string match "TIE*" [$master getName]] } {
    continue
  }
  set output [[lindex $cells 0] getMTerm]
  $net rename "[[lindex $ports 0] getName]_tie"
  foreach port [lrange $ports 1 end] {
    set name [$port getName]
    $port disconnect
    set port_net [odb::dbNet_create $block "${name}_tie"]
    $port connect $port_net
    set cell [odb::dbInst_create $block $master "port_tie_$split"]
    [$cell findITerm [$output getName]] connect $port_net

    # Stand the tie next to its pin, inside the core
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr split
  }
}
puts "Port ties: $split outputs given a tie cell of their own"

source $::env(FLOW_DIR)/common/connect_supplies.tcl
