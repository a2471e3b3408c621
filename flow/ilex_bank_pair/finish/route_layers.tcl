# -----------------------------------------------------------------------------
# route_layers.tcl : global-route layer capacity
# -----------------------------------------------------------------------------

# M6 carries the pin wires from the east edge and the grid's straps, and
# overflowed at the platform's 0.25 beside bank 1. It gets more of its tracks,
# since the detailed router clears M6 easily at this density.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6 0.10
