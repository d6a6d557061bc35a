# Base top's pins

# Place every signal pin where the base top's pin placement put it, so that
# the final revision keeps the base's pins and their order on each edge. The
# pin placer then finds nothing left to place. The placement file also names
# the supply pins, whose shapes are the power grid's straps: placing them
# again would cut each to one small shape, so they are left to the grid.
set base_pins $::env(BASE_PIN_PLACEMENT)
if { ![file exists $base_pins] } {
  error "Base pins: $base_pins is missing, build the base top first"
}
set block [ord::get_db_block]
set source [open $base_pins r]
set lines [split [read $source] "\n"]
close $source
set signal_pins [file join $::env(OBJECTS_DIR) base_signal_pins.tcl]
set sink [open $signal_pins w]
set kept 0
set supplies {}
foreach line $lines {
  if { [regexp {^place_pin -pin_name (\S+)} $line -> name] } {
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" && [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
      lappend supplies $name
      continue
    }
    incr kept
  }
  puts $sink $line
}
close $sink
source $signal_pins
puts "Base pins: $kept signal pins placed from $base_pins; supply pins left to the grid: [join $supplies {, }]"
