# ----------------------------------------------------------------------------
# grt_layers.tcl  Global-route capacity by layer
# ----------------------------------------------------------------------------
# The first detailed route spent most of its time on M2, where cell pins,
# end-of-line keep-outs and short wires meet (6,606 eolKeepOut and 2,116
# shorts of 21,317 violations after the first pass), while M4 to M7 stayed
# under a fifth used. Holding back more of M2 and M3 moves global routes up.

set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
