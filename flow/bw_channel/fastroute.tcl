# ============================================================================
# fastroute.tcl
# Global routing layers and capacity of the partition
# ============================================================================

# The read data of twelve buffer macros crosses the middle of the partition
# on the horizontal layers, which overflowed there at the platform's 25%
# derating. 20% still leaves the detailed router room for pin access.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
