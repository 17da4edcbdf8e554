# Global routing, before the router

# The stock adjustment of 0.25 on every layer put 90% of the wire on M2 to M4
# and almost none on M7 (first full pass), and detailed routing then spent
# two and a half hours on M2's end-of-line rules. Lower layers are derated
# harder, so that long nets go up and M2 keeps room for pin access.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.1
