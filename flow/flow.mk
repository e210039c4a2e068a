# ============================================================================
# flow.mk
# Physical flow targets of both levels
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
# The flow's results depend on the thread count (the placer, the tree
# builder, the resizer and the detailed router split their work by it), so
# the count is fixed here and not taken from the environment: every build of
# a commit then gives the same databases. Giving NUM_CORES on the command
# line changes the results.
NUM_CORES   := 12

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH
# after floorplan. The platform sets DONT_USE_CELLS with '=', so the list
# takes effect only on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CHANNEL_WORK    := $(PROJECT_DIR)/build/bw_channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/bw_channel/base
TOP_WORK        := $(PROJECT_DIR)/build/bw_top
TOP_RESULTS     := $(TOP_WORK)/results/asap7/bw_top/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

CHANNEL_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/bw_channel/config.mk WORK_HOME=$(CHANNEL_WORK)
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/bw_top/config.mk WORK_HOME=$(TOP_WORK)

OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-route channel-eco channel-final channel-abstract channel-report channel-early channel-clean
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-report top-early top-clean
.PHONY: check-floorplan top-check ci-flow

# ----------------------------------------------------------------------------
# Channel partition
# ----------------------------------------------------------------------------

channel-synth:
	$(CHANNEL_ORFS) synth

channel-floorplan: channel-synth
	$(CHANNEL_ORFS) floorplan

channel-place: channel-floorplan
	$(CHANNEL_ORFS) place

channel-cts: channel-place
	$(CHANNEL_ORFS) cts

# Settings of the last routed pass of each level (run records channel_route,
# top_route and top_strip). The partition's detailed route had 919 markers
# left after seven passes (iterations 0 to 6), falling by about a third a
# pass at 7 minutes a pass, so it was given seventeen (0 to 16); on the
# sixth pass the count stood at 203 and 200 in the last two, and the
# router now has up to twenty-five (0 to 24), since it stops once clean. The
# rerouting ECO is left out until its reroute works (BW_RUN_ECO = 1 runs
# it). The top's global route ends with congestion allowed; its first
# detailed route left 15 markers after six passes, so it was given ten, with
# no antenna repair after it; run relayout2's ten left 8, the last three
# passes at 12, 8 and 8, and it now has fifteen.
CHANNEL_ROUTE_END_ITERATION ?= 24
TOP_GRT_ITERATIONS          ?= 25
TOP_GRT_ALLOW_CONGESTION    ?= 1
TOP_ROUTE_END_ITERATION     ?= 14
BW_RUN_ECO                  ?= 0
BW_RUN_WINDOW               ?= 0
TOP_RUN_WINDOW              ?= 0

channel-route: channel-cts
	$(CHANNEL_ORFS) DETAILED_ROUTE_END_ITERATION=$(CHANNEL_ROUTE_END_ITERATION) route

# The ECO stage repairs what routing left against extracted parasitics, and
# finish then reads its database. The partition's stage swaps cells to SLVT
# on the paths short of setup and on the drivers of nets over the slew
# target (flow/common/vt_eco.tcl chooses them, flow/common/vt_apply.tcl
# makes them in a session that does not extract), which moves no cell and
# reroutes no net; it swaps nothing on a database that it has already
# mended. CHANNEL_RUN_SLEW_SPLIT = 1 then gives the nets still over the slew
# target a buffer each (flow/common/slew_split.tcl plans them against
# extracted parasitics, flow/common/slew_split_apply.tcl inserts them and
# routes). It is left out by default: on run relayout4 (seventh pass, 16
# pins over the limit at SS on two nets) its reroute of the changed nets
# alone stopped with DRT-1231 on pins of untouched nets, and a whole reroute
# from the guides (22 passes, 78 min, clean) mended the 8 planned nets but
# left 17 other pins over 0.32 ns in the flow's extraction (worst 0.444 ns),
# where its second round stopped with DRT-1231 again. BW_RUN_ECO = 1 runs
# the rerouting ECO (flow/common/eco.tcl) after it.
#
# The slew ECO's router stopped with DRT-1231 on a scan-enable pin of a net
# that no change touched (net10045 on run relayout3's database, a name that
# the resizer gave); its wires are destroyed and routed again too. With
# CHANNEL_SPLIT_WHOLE_REROUTE = 1 every wire is routed again from the guides.
CHANNEL_RUN_SLEW_SPLIT      ?= 0
CHANNEL_SPLIT_EXTRA_NETS    ?= net10045
CHANNEL_SPLIT_WHOLE_REROUTE ?= 1
channel-eco: channel-route
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply
ifeq ($(CHANNEL_RUN_SLEW_SPLIT),1)
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/slew_split.tcl RUN_LOG_NAME_STEM=5_6_slew_split
	$(CHANNEL_ORFS) BW_SPLIT_EXTRA_NETS='$(CHANNEL_SPLIT_EXTRA_NETS)' BW_SPLIT_WHOLE_REROUTE=$(CHANNEL_SPLIT_WHOLE_REROUTE) \
	  DETAILED_ROUTE_END_ITERATION=$(CHANNEL_ROUTE_END_ITERATION) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/slew_split_apply.tcl RUN_LOG_NAME_STEM=5_7_slew_split_apply
else
	@echo "channel-eco: slew ECO left out (CHANNEL_RUN_SLEW_SPLIT = $(CHANNEL_RUN_SLEW_SPLIT))"
endif
ifeq ($(BW_RUN_ECO),1)
	$(CHANNEL_ORFS) BW_ECO_RIPUP_DRC=1 run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
else
	@echo "channel-eco: rerouting ECO left out (BW_RUN_ECO = $(BW_RUN_ECO))"
endif
# BW_RUN_WINDOW = 1 routes again the nets in the detailed route's marker
# windows (flow/common/drc_window.tcl); its one trial did not converge
ifeq ($(BW_RUN_WINDOW),1)
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/drc_window.tcl RUN_LOG_NAME_STEM=5_6_drc_window
else
	@echo "channel-eco: marker-window reroute left out (BW_RUN_WINDOW = $(BW_RUN_WINDOW))"
endif

channel-final: channel-eco
	$(CHANNEL_ORFS) do-finish do-gds

# One session per corner, so the fast view does not take the slow clock-to-output
channel-abstract: channel-final
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl VIEW_SOURCE=6_final CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl VIEW_SOURCE=6_final CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl VIEW_SOURCE=6_final CORNERS=typical RUN_LOG_NAME_STEM=views_typical

channel-report:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_place.tcl REPORT_SOURCE=3_place RUN_LOG_NAME_STEM=report_place

channel-early: channel-place
	cd $(PROJECT_DIR) && signoff run signoff/bw_channel.toml -j $(NUM_CORES) --out build/signoff/bw_channel.early \
	  --early $(CHANNEL_RESULTS)/3_place.odb

channel-clean:
	rm -rf $(CHANNEL_WORK)/results $(CHANNEL_WORK)/logs $(CHANNEL_WORK)/reports $(CHANNEL_WORK)/objects

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

top-synth: channel-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) BW_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) BW_GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(TOP_ORFS) BW_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) BW_GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/hold_route.tcl RUN_LOG_NAME_STEM=5_1_grt_hold
	$(TOP_ORFS) BW_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) BW_GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift
	$(TOP_ORFS) BW_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) BW_GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	$(TOP_ORFS) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=1 \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The top's ECO stage swaps to SLVT as the partition's does. It then plans
# hold chains and the hold buffers to take out in both modes
# (flow/bw_top/route_hold.tcl), a buffer on each net over the slew target,
# partition outputs and scan legs included (flow/common/slew_split.tcl),
# and makes them with the markers' nets routed again
# (flow/bw_top/route_eco_apply.tcl), with at most TOP_ECO_ROUTE_END_ITERATION
# + 1 router passes.
# TOP_RUN_ROUTE_ECO = 1 runs them. On a scratch copy of run relayout3's top
# (run relayout4) the stage routed in 32 min with the same 3 markers, and
# sign-off's slack and electrical checks alone found nothing failing; no
# whole sign-off has run on its result, so the stage is left out by default.
TOP_ECO_ROUTE_END_ITERATION ?= 9
TOP_RUN_ROUTE_ECO           ?= 0
# Without the hold and slew ECO, TOP_RUN_MARKER_ECO = 1 runs
# route_eco_apply.tcl with no plan (BW_ECO_MARKERS_ONLY = 1): the nets of the
# detailed route's markers lose their wires and are routed again with every
# other wire in place; a route that left no marker is kept as it is. It has
# not run on any database yet, so it is left out by default.
TOP_RUN_MARKER_ECO          ?= 0
top-eco: top-route
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply
ifeq ($(TOP_RUN_ROUTE_ECO),1)
	$(TOP_ORFS) BW_ECO_MODE=func run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/route_hold.tcl RUN_LOG_NAME_STEM=5_6_route_hold_func
	$(TOP_ORFS) BW_ECO_MODE=scan_shift run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/route_hold.tcl RUN_LOG_NAME_STEM=5_6_route_hold_shift
	$(TOP_ORFS) BW_SPLIT_BLOCK_DRIVERS=1 BW_SPLIT_CLOCK_NETS=1 run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/slew_split.tcl RUN_LOG_NAME_STEM=5_7_slew_split
	$(TOP_ORFS) BW_ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/route_eco_apply.tcl RUN_LOG_NAME_STEM=5_8_route_eco_apply
else ifeq ($(TOP_RUN_MARKER_ECO),1)
	$(TOP_ORFS) BW_ECO_MARKERS_ONLY=1 BW_ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/bw_top/route_eco_apply.tcl RUN_LOG_NAME_STEM=5_8_route_eco_markers
else
	@echo "top-eco: hold and slew ECO and marker reroute left out (TOP_RUN_ROUTE_ECO = $(TOP_RUN_ROUTE_ECO), TOP_RUN_MARKER_ECO = $(TOP_RUN_MARKER_ECO))"
endif
ifeq ($(BW_RUN_ECO),1)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
else
	@echo "top-eco: ECO stage left out (BW_RUN_ECO = $(BW_RUN_ECO))"
endif
# The top's markers stand at a few partition pins. TOP_RUN_WINDOW = 1
# routes the nets within 2 um of them again with every other wire in place
# (drc_window.tcl, which keeps the database as it is when the route left no
# marker). Tried on run relayout3's 3 markers: 250 nets lost their wires,
# and each pass of the router still swept the whole die (about 20 minutes
# for the first, 262 violations after it; the second was about 17 minutes),
# so it was stopped, and the flow leaves it out.
ifeq ($(TOP_RUN_WINDOW),1)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/drc_window.tcl RUN_LOG_NAME_STEM=5_6_drc_window
else
	@echo "top-eco: marker-window reroute left out (TOP_RUN_WINDOW = $(TOP_RUN_WINDOW))"
endif

# The top's final stage leaves out the flow's metrics report to save time;
# sign-off times the top
top-final: top-eco
	$(TOP_ORFS) SKIP_REPORT_METRICS=1 do-finish do-gds

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_place.tcl REPORT_SOURCE=3_place RUN_LOG_NAME_STEM=report_place

top-early: top-synth
	cd $(PROJECT_DIR) && signoff run signoff/bw_top.toml -j $(NUM_CORES) --out build/signoff/bw_top.early \
	  --early $(TOP_RESULTS)/1_2_yosys.v

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: channel-place
	cd $(PROJECT_DIR) && $(OPENROAD_RUN) -log $(CHANNEL_WORK)/check_floorplan.log \
	  scripts/check_floorplan.tcl

top-check: top-place
	cd $(PROJECT_DIR) && CHECK_LEVEL=bw_top $(OPENROAD_RUN) -log $(TOP_WORK)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# Synthesis through global placement of the channel, then the flow checks
ci-flow:
	$(CHANNEL_ORFS) synth
	$(CHANNEL_ORFS) floorplan
	$(CHANNEL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cd $(PROJECT_DIR) && CHECK_STAGE=3_3_place_gp $(OPENROAD_RUN) -log $(CHANNEL_WORK)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Layout pictures
#
# The pictures read the placed databases as they stand.
# ----------------------------------------------------------------------------

# Layout pictures from the instance outlines of a stage's database
# (IMAGE_STAGE, 3_place unless given): partitions, macros and standard cells
# only, since at this scale the supply mesh hides the placement
IMAGE_STAGE ?= 3_place
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: channel-image top-image

channel-image:
	cd $(PROJECT_DIR) && BOXES_ODB=$(CHANNEL_RESULTS)/$(IMAGE_STAGE).odb BOXES_OUT=$(CHANNEL_WORK)/$(IMAGE_STAGE).boxes \
	  openroad -no_init -no_splash -exit flow/common/dump_boxes.tcl
	cd $(PROJECT_DIR) && BOXES_IN=$(CHANNEL_WORK)/$(IMAGE_STAGE).boxes IMAGE_PNG=runs/bw_channel_$(IMAGE_STAGE).png \
	  IMAGE_WIDTH=900 IMAGE_HEIGHT=320 $(PICTURE_PYTHON) flow/common/layout_picture.py

top-image:
	cd $(PROJECT_DIR) && BOXES_ODB=$(TOP_RESULTS)/$(IMAGE_STAGE).odb BOXES_OUT=$(TOP_WORK)/$(IMAGE_STAGE).boxes \
	  openroad -no_init -no_splash -exit flow/common/dump_boxes.tcl
	cd $(PROJECT_DIR) && BOXES_IN=$(TOP_WORK)/$(IMAGE_STAGE).boxes IMAGE_PNG=runs/bw_top_$(IMAGE_STAGE).png \
	  IMAGE_WIDTH=1200 IMAGE_HEIGHT=450 $(PICTURE_PYTHON) flow/common/layout_picture.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI stops the partition at global placement, so the top is synthesized
# against views written from that database, one corner a session.
ci-views:
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl VIEW_SOURCE=3_3_place_gp CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl VIEW_SOURCE=3_3_place_gp CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_views.tcl VIEW_SOURCE=3_3_place_gp CORNERS=typical RUN_LOG_NAME_STEM=views_typical

ci-early: ci-views
	cd $(PROJECT_DIR) && signoff run signoff/bw_channel.toml -j $(NUM_CORES) --out build/signoff/bw_channel.early \
	  --early $(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) synth
	cd $(PROJECT_DIR) && signoff run signoff/bw_top.toml -j $(NUM_CORES) --out build/signoff/bw_top.early \
	  --early $(TOP_RESULTS)/1_2_yosys.v
