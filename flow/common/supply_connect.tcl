# ============================================================================
# supply_connect.tcl
# Supply pins of cells added during placement
# ============================================================================

# Buffers that placement and repair add come without supply connections, so
# the grid's global connection rules are applied again.
global_connect
