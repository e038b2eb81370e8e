# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

# Clock nets that drive buffers (the trunk and the tree's upper levels) take
# Metal3 to TopMetal1. Leaf nets route as signals. Held to Metal5 and
# TopMetal1, the tree of run u overflowed TopMetal1 below bank A of cell 1
# (758 of 777 overflows), and with Metal3 and Metal4 open it came to 160.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  Metal3-$::env(MAX_ROUTING_LAYER)

# Crowded Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
