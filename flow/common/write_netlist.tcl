# Netlist of a stage

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
file mkdir [file dirname $::env(NETLIST_OUT)]

# Leave out the taps, fill and decap cells, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "Netlist: $::env(NETLIST_OUT)"
