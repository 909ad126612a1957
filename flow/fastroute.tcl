# Demand is mostly upright: the window's row gather crosses the middle of the core, and
# the vertical layers have 0.48 um tracks against 0.42 um on the horizontal ones. Metal4
# holds no cell pins, so its reserve only covers via landings; Metal2 keeps more for the
# cells' pin access, and the horizontal layers keep the larger reserves. Metal3 keeps 0.30:
# at 0.35 the router reported overflow beside the strap stacks that detailed routing then
# cleared with tracks to spare (release 2.0 record).
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.20
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
