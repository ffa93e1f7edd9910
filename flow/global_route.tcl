# ROUTING LAYERS
# The trunk and the upper levels of the clock tree, which reach no clock pin, keep to Metal4
# and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The channels' width was derived with 30% of the vertical tracks held back. Holding back 65%
# of Metal2 left the channels 35% short, so Metal2 to Metal5 keep 70% of their tracks.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.3
