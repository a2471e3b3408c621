# -----------------------------------------------------------------------------
# route_layers.tcl : global-route layer capacity of the top
# -----------------------------------------------------------------------------

# At the platform's 25% on every layer, 1,140 gcell edges of the spine's
# centre went over the adjusted capacity on M3, M5 and M7, all of them with
# free tracks left. The derating keeps room for pin access, which only M2 to
# M4 need in the spine, and M7 has already lost the reserved tracks and the
# straps to blockages, so the upper layers keep more of their tracks. M7
# keeps all of what its blockages leave, since the last edge over in
# top_route_11 and top_route_13 was an M7 edge of the spine each time.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.12
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.08
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.00

set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
