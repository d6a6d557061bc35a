# Top global routing layers

# Give M7 nearly all its tracks. It carries only straight wires over the
# partitions, and at the platform's 0.25 the 530 pass wires no longer fit
# between the M7 supply columns of the band and half of them spilled over
# the SRAM columns and the spine.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
