# Top wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate vertical signal wires on M7, the one layer open over the
# partitions, where the long vertical nets of the top run. The platform's
# mean signal values put about three times the RC on them and bury the pass
# stream under repeaters that the router will not need.
set_wire_rc -signal -h_resistance 3.23151E-02 -h_capacitance 1.73323E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# Estimate clock wires on M5, where the tree is routed, rather than with the
# platform's clock mean of about 51 ohm/um
set_wire_rc -clock -layer M5
