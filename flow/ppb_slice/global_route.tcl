# The first detailed route left most of its markers as end-of-line spacing
# on M2 among the cell pins. Less of M2 and M3 is offered to global routing,
# so that the router has room there for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
