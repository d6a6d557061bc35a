# Pass stage padding

# Pad the cells of both pass fences so that each stage spreads over the whole
# band under its pins. Unpadded, a stage packs into the east half of its fence
# and the pin wires overflow the horizontal tracks of the strip.
set pass_cells {}
foreach name {north_pass south_pass} {
  set region [[ord::get_db_block] findRegion $name]
  foreach inst [$region getRegionInsts] {
    lappend pass_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $pass_cells] -left 6 -right 6
puts "Pass padding: [llength $pass_cells] cells"
