# ROUTING LAYERS
# The trunk and the upper levels of the clock tree, which reach no clock pin, keep to Metal4
# and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# Metal2 and Metal3 are held back more than the layers above, so that pin access on them stays
# free and detailed routing is quicker.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
