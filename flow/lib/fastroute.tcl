# Global routing capacity
# Metal2 is kept emptiest, because the detailed router spends most of its time there on this kit. Metal3 keeps
# more, because the last overflow to clear on the base outline was horizontal, at the row-buffer channels' mouths,
# where only Metal3 and Metal5 carry it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
