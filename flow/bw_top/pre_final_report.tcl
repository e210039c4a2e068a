# ============================================================================
# pre_final_report.tcl
# Resistance of the top's M8 and M9 mesh for the final report's drop analysis
# ============================================================================

# Sourced by ORFS's final report before extraction. The platform gives M8
# and M9 no resistance, and the top's grid has straps there, so the flow's
# drop analysis stops (PSM-0021). The values are those that the sign-off
# command's guide ('signoff help closing', ASAP7 at 20,000 cells and more)
# gives for the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
