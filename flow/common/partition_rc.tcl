# Partition wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires with M5 values, where the tree is routed. The
# platform's clock mean of 51 ohm/um is far above the 19 ohm/um of M5.
set_wire_rc -clock -layer M5
