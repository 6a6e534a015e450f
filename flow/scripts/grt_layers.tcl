# ----------------------------------------------------------------------------
# grt_layers.tcl  Global-route capacity by layer
# ----------------------------------------------------------------------------
# The detailed router's first pass spends most of its time on M2. On the build
# of 6234ef8 it left 12,196 of its 16,857 violations there, 87% of them between
# two signal nets (end-of-line keep-out, end-of-line spacing and shorts), not
# at pins or the supply grid, spread evenly over the logic. Global routing used
# 58% of M2 and 42% of M3 against 8% of M5, 10% of M6 and under 1% of M7.
# Holding back more of M2 to M4 moves global routes up to the empty layers.

set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
