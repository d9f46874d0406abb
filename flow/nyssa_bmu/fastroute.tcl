# Global route layers

# Derate every routing layer by 10% rather than the platform's 25%
# At 25%, and then at 15%, the junction of the row channel and the column channel left of slices 1 and 4
# was one track short in 10 to 16 gcells on M2, M4 and M6 (GRT-0116), with 12 to 14% of the resources
# used overall.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Open M7 over the partitions
# The global router closes the top routing layer over a block whose abstract obstructs the layer below it,
# so with M7 on top no net crossed a partition, although the abstract leaves M7 free. M8 is given to the
# router as the top layer with no capacity, which opens M7 over the partitions and keeps signals off M8.
# route_report.tcl sets M7 back as the top layer for detailed routing.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
