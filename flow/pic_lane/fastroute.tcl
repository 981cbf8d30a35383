# Every north-south bus of the lane runs in the logic column between the SRAM
# stacks, on M3 and M5 alone, since M4 is blocked over the SRAMs and no
# horizontal layer above M5 can reach M5 over them. The stock reserve of 25%
# on every layer left the column at 119% of its vertical tracks, so the
# vertical layers keep a smaller one.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
