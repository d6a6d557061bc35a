# Before the floorplan: the outline, and the revision tie cells held

source $::env(FLOW_DIR)/common/outline.tcl

# Each bit of CONFIG's revision field has a tie cell of each value (RTL,
# top_csr_core). Hold both and their nets, so that dead logic removal keeps
# the one that nothing reads and tie repair neither splits nor renames them.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {u_rev_(lo|hi)$} [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr held
  }
}
puts "Revision ties held: $held"
