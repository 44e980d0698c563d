# ----------------------------------------------------------------------------
# route_layers.tcl - global routing layers of zts
# ----------------------------------------------------------------------------

# The clock layer range binds the nets that drive no register, which are the
# trunks from the root to the last buffer or gate. Leaf nets take the signal
# range.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
