# ============================================================================
# config.mk
# ORFS settings of the channel partition
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = bw_channel
export DESIGN_NICKNAME = bw_channel

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/bw_channel.json'))['files']))")

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/bw_channel.func.sdc

# ORFS unsets SDC_FILE before the clock tree hook, which reads it again
export BW_SDC_FILE        = $(FLOW_DIR)/bw_channel.func.sdc
export BW_PROJECT_DIR     = $(PROJECT_DIR)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. The SLVT share is
# counted after placement.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# Only for the partition's typical timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) is slower than ABC's own adders here
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION   = 62
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/core_size.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export IO_PLACER_H        = M4
export IO_PLACER_V        = M3 M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A low addon spreads the cells over the whole core, because the middle of
# the partition is where the buffers' read data converges (run channel_route)
export PLACE_DENSITY_LB_ADDON = 0.08

# Pins are placed again after global placement within their floorplan regions,
# two tracks apart as in the floorplan's pin script (run channel_route).
# The pins stay 1.5 um either side of the middle of the north edge clear for
# the clock pins, as in the floorplan's pin script (die 207.414 um wide)
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks -exclude top:102.207-105.207
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/common/post_global_place.tcl
# The read multiplexers' window is held to a lower density in global
# placement (run relayout3)
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_window.tcl

# Scan chains in index order: four on core_clk, then one on smp_clk
export SCAN_CHAIN_CLOCKS      = core_clk core_clk core_clk core_clk smp_clk
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/common/supply_connect.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Per-layer capacity for global routing only (run channel_route)
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# The routed fourth pass read 37 ps worse setup than its global route had
# estimated (+0.09 ps against -37.0 ps at SS), so repair works to a margin
# (run channel_route)
export SETUP_SLACK_MARGIN     = 40

# Constraints for the flow's repairs only: a slew target under sign-off's
# limit and output hold budgets that cover the scan-shift reference. In the
# fourth pass they reached only the ECO stage, which did not complete, and
# 44 pins over the slew limit and 30 ps of scan-shift output hold stood at
# sign-off (run channel_route)
export BW_REPAIR_CONSTRAINTS  = $(FLOW_DIR)/repair_constraints.tcl

# The scan outputs leave their test_mode gates directly; each gets a buffer
# after the tree, ahead of repair (five unbuffered at sign-off, run
# channel_route)
export BW_CTS_PORT_BUFFERS      = 1
export BW_CTS_PORT_BUFFERS_CELL = BUFx4_ASAP7_75t_R
