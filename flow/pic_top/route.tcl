set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Pins are reached on M2 to M4, which keep the usual reserve. M5 to M7 hold
# no cell pins, and their straps are counted as blockages already.
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
