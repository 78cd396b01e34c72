# Global-route hook of the slice

# The clock tree keeps to M5 and M6, as estimated at the tree
set_routing_layers -clock M5-M6
set_wire_rc -clock -layers {M5 M6}

# Layer capacity
# With the platform's flat 0.25 the router put 42% on M2 and 38% on M3 but 13%
# on M5 (be02), and the first pass of detailed routing stalled in the dense
# lower layers. Lower layers give up more of their tracks to pin access, so
# global routing now moves wires upward.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
