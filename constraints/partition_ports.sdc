# Partition port budget

# Every partition port runs from one flop to one flop across a channel of at
# most 12 um, and the top's flop stands in the strip or spine beside it. At SS
# the top needs about 155 ps for its flop and output inverter, 30 ps for a
# repeater and the channel wire, and 27 ps of setup. An input pin therefore
# sees about 185 ps outside the partition and an output pin about 57 ps.
# The 1250 ps period is split as 500 ps outside and 750 ps inside the
# partition in both directions. That leaves the top over 300 ps for the offset
# between its clock at the port flops and the partition's mean arrival, and
# leaves the partition room to reach a flop behind an SRAM column.
set partition_outside 500
