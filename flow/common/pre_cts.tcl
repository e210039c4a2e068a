# ============================================================================
# pre_cts.tcl
# Clock wire estimate for the tree builder
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, which makes the builder
# add levels. The trunks are routed on M5 (19 ohm/um), so estimate them there.
set_wire_rc -clock -layer M5
