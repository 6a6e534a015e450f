# ----------------------------------------------------------------------------
# fastroute.tcl  Routing layers and global-route capacity
# ----------------------------------------------------------------------------
# Signals route on M2 to M7; the clock tree on M5 to M7, whose resistance the
# tree was built for. M8 and M9 carry only the supply mesh. A quarter of each
# layer's capacity is held back for the detailed router's pin access and vias.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
