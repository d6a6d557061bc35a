# Base top's pins

# Place every pin where the base top's pin placement put it, so that the
# final revision keeps the base's pins and their order on each edge. The
# pin placer then finds nothing left to place.
set base_pins $::env(BASE_PIN_PLACEMENT)
if { ![file exists $base_pins] } {
  error "Base pins: $base_pins is missing, build the base top first"
}
source $base_pins
puts "Base pins: [llength [[ord::get_db_block] getBTerms]] pins placed from $base_pins"
