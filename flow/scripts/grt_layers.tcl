# ----------------------------------------------------------------------------
# grt_layers.tcl  Global-route capacity by layer
# ----------------------------------------------------------------------------
# The detailed router's first pass spends most of its time on M2. On the build
# of 6234ef8 it left 12,196 of its 16,857 violations there, 87% of them between
# two signal nets (end-of-line keep-out, end-of-line spacing and shorts), not
# at pins or the supply grid, spread evenly over the logic. Global routing used
# 58% of M2 and 42% of M3 against 8% of M5, 10% of M6 and under 1% of M7.
# Holding back more of M2 to M4 moves global routes up to the empty layers.
#
# The supply stacks to M9 stand in a column under every M9 strap, 2.7 um
# apart, with a pad on each rail of their net. Each pad takes one M4 or M6
# track and crowds the next, so a horizontal route that crosses a column keeps
# to the other tracks, while global routing derates only the pad area (5% of
# M4, 8% of M6). M4 and M6 are held back for two tracks in every 0.54 um.

set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.3
set_global_routing_layer_adjustment M7 0.15
