set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# metal2 carries the cell pin access and the vertical pins, so it gets the most headroom
set_global_routing_layer_adjustment Metal2 0.65

# Metal3 and Metal5 are the band's only horizontal signal layers, and the via stacks under every TopMetal1
# strap already take about a fifth of their tracks at each strap, so Metal3 keeps less in reserve than Metal2.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
