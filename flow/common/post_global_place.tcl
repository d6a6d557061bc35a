# After global placement: port ties where the level asks for them, the
# spare clusters, then the supplies of every new cell
if { [info exists ::env(PORT_TIES)] && $::env(PORT_TIES) } {
  source $::env(FLOW_DIR)/common/port_ties.tcl
}
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/connect_supplies.tcl
