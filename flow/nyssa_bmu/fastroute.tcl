# Global route layers

# Derate every routing layer by 10% rather than the platform's 25%
# At 25%, and then at 15%, the junction of the row channel and the column channel left of slices 1 and 4
# was one track short in 10 to 16 gcells on M2, M4 and M6 (GRT-0116), with 12 to 14% of the resources
# used overall.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
