# Tracks above M2 are held back less than the platform's 25%, because the
# spine's buses have no other way and the router needs room at its ends.
# M4 carries most of them and keeps 95%.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M7 0.10
set_global_routing_layer_adjustment M4 0.05
