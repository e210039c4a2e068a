# ============================================================================
# pre_global_route.tcl
# Global routing capacity per layer of the partition
# ============================================================================

# The pins of the macro pairs and of the twiddle column crowd the vertical
# layers along the north and south edges. The derating is lowered there
# for global routing only, so that placement kept its own spread.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.15
