# Global routing resources

# The top's signals run in 12 um channels, and a net from the west to the east channels must go
# round the central strip through the north or south channel. With the platform's 25% reduction
# on every layer, one register bus bit found no way round (GRT-0101 for 60 iterations).
set_global_routing_layer_adjustment M2-M7 0.10
