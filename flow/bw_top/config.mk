# ============================================================================
# config.mk
# ORFS settings of the top level
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
CHANNEL_DIR ?= $(PROJECT_DIR)/build/bw_channel/results/asap7/bw_channel/base

export PLATFORM        = asap7
export DESIGN_NAME     = bw_top
export DESIGN_NICKNAME = bw_top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The partition's own sources are left out. yosys-slang hands the black box
# the partition's localparams, and the link then fails (no parameter MACROS).
SHARED_FILES  := rtl/bw_pkg.sv rtl/bw_sync.sv rtl/bw_clock_gate.sv
TOP_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/bw_top.json'))['files']))")
CHANNEL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/bw_channel.json'))['files']))")
DESIGN_FILES  := $(filter-out $(filter-out $(SHARED_FILES),$(CHANNEL_FILES)),$(TOP_FILES))

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/bw_top.func.sdc

# ORFS unsets SDC_FILE before the clock tree hook, which reads it again
export BW_SDC_FILE        = $(FLOW_DIR)/bw_top.func.sdc

# ----------------------------------------------------------------------------
# Libraries, macros and corners
# ----------------------------------------------------------------------------

# bw_channel is read as the placed partition's abstract and timing views,
# so synthesis keeps it as a black box.
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(CHANNEL_DIR)/bw_channel.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(CHANNEL_DIR)/bw_channel_slow.lib
export ADDITIONAL_GDS  = $(CHANNEL_DIR)/6_final.gds

# The platform's SRAM and register-file views have no layout
export GDS_ALLOW_EMPTY = fake.*

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CHANNEL_DIR)/bw_channel_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(CHANNEL_DIR)/bw_channel_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/die_size.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/clock_pins.tcl

export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's logic gathers round the ingress FIFO macros in the north strip.
# At 0.60 its 20 um bins reached 66.5% of cell area (70% after the hold
# chains), and about 24,000 of the 27,197 markers of the detailed route's
# first pass lay there (run top_strip, placements G and H). At 0.40 the
# densest bin holds 44.3% (placement I)
export PLACE_DENSITY         = 0.40
# The placer's routability mode never reached its target here (weighted
# congestion 1.28 at best after 22 rounds, 26 min, run top_route; 1.29 after
# nine rounds and 40 min from the fenced start), so it is left off
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
# Global placement runs with the northern logic fenced into the strip north
# of the macro tiers (flow/bw_top/place_fence.tcl), which buffers the ports
# itself ahead of the fence
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_fence.tcl
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# The cells that the fenced placement leaves over the ingress FIFO macros
# are spread into the 2 um bins around them up to this share of each bin's
# free area (flow/bw_top/fence_spread.tcl), in place of the legaliser's
# wall along the pin edges (at most 95% in 4 um bins, run rebuild)
export BW_FENCE_SPREAD_DENSITY ?= 0.50
# Kept clear round each macro, as the rows are (MACRO_ROWS_HALO_X and _Y)
export BW_FENCE_SPREAD_HALO    ?= 1

# The top's own scan chains in index order; the partitions' chains pass
# through the top from their own pins
export SCAN_CHAIN_CLOCKS     = core_clk core_clk fh_clk cfg_clk smp_clk0 smp_clk1 smp_clk2 smp_clk3
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/supply_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export BW_PROJECT_DIR         = $(PROJECT_DIR)
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/pre_final_report.tcl
# SLVT clock buffers, because an LVT stage costs about 35 ps at SS and the
# top's register tree alone is seven stages deep (run top_trunk)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export MACRO_CLOCK_LEVELS     = 2
export MACRO_CLOCK_BUFFER     = BUFx4_ASAP7_75t_L
# The south macro branches leave the trunk at its midpoints and have a
# repeater every BW_CLOCK_FEED_PITCH um down the channel and along the gap
# beneath the row (flow/bw_top/clock_trunk.tcl)
export BW_CLOCK_FEED_PITCH    = 40
export CLOCK_PAD_BUFFER       = BUFx2_ASAP7_75t_SL
export CLOCK_PAD_STEP         = 12
export CLOCK_REGISTER_CLUSTER = 500
export SKIP_CTS_REPAIR_TIMING = 1
# Routed, the top missed func hold at FF by 7.0 ps (u_unpacker.u1_left into
# the scan inputs of u_parser.tok_data) and func setup at SS by 7.2 ps
# (u_parser.state into u_parser.slot_data) with margins of 10 and 0 ps
# (run relayout2)
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 20
# repair_design aims 25% under the slew limit. With the flow's default, 102
# pins at SS (worst 421 ps) ended over the 320 ps limit on placement I2's
# extracted parasitics, on nets that the global route's estimate had put
# under it (run top_strip)
export SLEW_MARGIN            = 25

# Hold is repaired after the tree. It ran out of buffers at 15,115 while the
# macro write pins were 117 ps short (run top_cts); with the planned trunk
# the macros lead and repair met hold with 2,700 buffers (run top_route)
export BW_SETUP_ONLY          = 0
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Global route (flow/bw_top/global_route.tcl)
# ----------------------------------------------------------------------------

# Hold after the setup repair is mended by delay chains sized in bulk at
# each short endpoint (flow/bw_top/hold_bulk.tcl), since the resizer's own
# hold repair on the route's parasitics took 1,300 rounds and was stopped
# unfinished (run top_strip, placement F). A buffer is taken as 11 ps at
# FF (13.6 ps at the median on placement parasitics, run top_strip). A
# chain is kept 20 ps clear of its endpoint's setup slack, and is at most
# eight buffers long.
export BW_HOLD_BULK             ?= 1
export BW_HOLD_BULK_CELL        ?= BUFx2_ASAP7_75t_R
export BW_HOLD_BULK_STEP        ?= 11
export BW_HOLD_BULK_SETUP_KEEP  ?= 20
export BW_HOLD_BULK_MAX_CHAIN   ?= 8
# Rounds of chains, each timed on a fresh global route (hold_route.tcl)
export BW_HOLD_BULK_ROUNDS      ?= 2

# The scan legs are padded again on the global route's parasitics
# (flow/bw_top/scan_legs_route.tcl), a leg buffer being taken as 24 ps at SS
# (24.0 to 25.2 ps each at the tree stage, run top_strip)
export BW_SCAN_LEG_CELL         ?= BUFx2_ASAP7_75t_R
export BW_SCAN_LEG_STEP         ?= 24

# A register clock pin of the top over 50 ps of slew at SS on the global
# route gets a clock buffer of its own (flow/bw_top/clock_sinks.tcl);
# sign-off allows 60 ps at TT. The estimate reads low on a leaf whose wire
# dominates: u_smp_rst_pipe2.rst_n_out, on a three-sink leaf stretched 83 um
# down a macro channel, read 54.4 ps here (run rebuild's global route) and
# 60.249 ps at TT in sign-off of a build of commit 50615a4. Buffered at
# 55 ps on placement I3, 37 registers came about 38 ps late at FF and their
# scan inputs missed hold by up to 8.6 ps (run top_strip); the hold chains
# (hold_bulk.tcl) and the scan-shift hold repair (shift_hold.tcl) follow the
# sink buffers.
export BW_SINK_SLEW_PS          ?= 50
export BW_SINK_CELL             ?= BUFx4_ASAP7_75t_SL

# Scan-shift hold is mended in a session with the scan-shift constraints
# (flow/bw_top/shift_hold.tcl), within the functional setup slack that
# hold_route.tcl tabulates for the endpoints within 250 ps of failing
export BW_SHIFT_SDC_FILE        = $(FLOW_DIR)/bw_top.scan_shift.sdc
export BW_SETUP_TABLE_PS        ?= 250
export BW_SHIFT_HOLD_MARGIN     ?= 30
export BW_SHIFT_PORT_HOLD_MARGIN ?= 40

# Overflow stops the flow unless a run is given BW_GRT_ALLOW_CONGESTION = 1
export BW_GRT_ITERATIONS       ?= 30
export BW_GRT_ALLOW_CONGESTION ?= 0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The final report's own drop analysis took 20 of the 27 minutes of finish
# on the routed top (run top_strip, placement I2) and feeds the grid from
# the flow's default bump pattern. Sign-off's ir check analyses the grid fed
# at the plan's bump sites, so the flow's analysis is left out at the top.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
