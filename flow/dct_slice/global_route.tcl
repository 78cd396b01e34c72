# Global-route hook of the slice

# The clock tree keeps to M5 and M6, as estimated at the tree
set_routing_layers -clock M5-M6
set_wire_rc -clock -layers {M5 M6}
