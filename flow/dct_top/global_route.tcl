# Global-route hook of the top

# Clock nets on M5 to M7, the trunk's upper layers, as estimated at the tree
set_routing_layers -clock M5-M7
set_wire_rc -clock -layers {M5 M6 M7}
