# ============================================================================
# Makefile
# Basswood-FHD build, test and sign-off targets
# ============================================================================

SHELL    := /bin/bash
BUILD    ?= build
SIGNOFF  ?= signoff

.PHONY: all lint unit bench bench-mutants coverage ci signoff signoff-channel signoff-top signoff-scripts bumps

all: bench

# Reference model, cases and protocol models
-include model/model.mk

# Physical flow of both levels
-include flow/flow.mk

# RTL lint of the top with every unit
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl $(shell python3 -c "import json;print(' '.join(json.load(open('designs/bw_top.json'))['files']))") --top-module bw_top

# Testbench on the RTL through the sign-off command
bench:
	$(SIGNOFF) run signoff/bw_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	$(SIGNOFF) run signoff/bw_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/bw_top.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage

# Unit benches of the DFE lane and the register block
unit:
	$(MAKE) -C tb/unit/lane all
	$(MAKE) -C tb/unit/regs run

# Everything that CI runs
ci: unit bench-mutants ci-flow ci-early

# ----------------------------------------------------------------------------
# Sign-off of both levels, from RTL to GDS
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6

signoff: signoff-channel signoff-top signoff-scripts

signoff-channel: channel-abstract
	$(SIGNOFF) run signoff/bw_channel.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bw_channel

signoff-top: top-final
	$(SIGNOFF) run signoff/bw_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bw_top

# Project checks of what the sign-off command does not measure. Each one runs
# even when an earlier one fails, and the target fails if any did.
OPENROAD_ONE = openroad -no_init -no_splash -exit -threads 1
FLAT_CASES  := func.slow func.fast scan_shift.slow scan_shift.fast

# The top's bump feed points for the IR analysis (signoff/bw_top.bumps.toml,
# committed) are written from the top's floorplan database
bumps: top-floorplan
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD_ONE) scripts/bump_sources.tcl

signoff-scripts:
	mkdir -p $(BUILD)/flat $(BUILD)/reports
	status=0; \
	TARGETS_ODB=$(CHANNEL_RESULTS)/2_floorplan.odb $(OPENROAD_ONE) scripts/report_targets.tcl || status=1; \
	TARGETS_ODB=$(CHANNEL_RESULTS)/6_final.odb $(OPENROAD_ONE) scripts/report_targets.tcl || status=1; \
	TARGETS_ODB=$(TOP_RESULTS)/6_final.odb $(OPENROAD_ONE) scripts/report_targets.tcl || status=1; \
	python3 scripts/check_ir.py --channel $(BUILD)/signoff/bw_channel --top $(BUILD)/signoff/bw_top || status=1; \
	for case in $(FLAT_CASES); do \
	  MODE=$${case%.*} CORNER=$${case#*.} sta -no_init -no_splash -exit -threads 4 \
	    scripts/flat_timing.tcl > $(BUILD)/flat/$$case.timing.log 2>&1 || status=1; \
	  MODE=$${case%.*} CORNER=$${case#*.} sta -no_init -no_splash -exit -threads 4 \
	    scripts/clock_skew.tcl > $(BUILD)/flat/$$case.skew.log 2>&1 || status=1; \
	done; \
	python3 scripts/scan_shift_sim.py --level bw_channel --netlist $(CHANNEL_RESULTS)/6_final.v \
	  --chains $(CHANNEL_RESULTS)/scan_chains.json || status=1; \
	python3 scripts/scan_shift_sim.py --level bw_top --netlist $(TOP_RESULTS)/6_final.v \
	  --chains $(TOP_RESULTS)/scan_chains.json --channel-netlist $(CHANNEL_RESULTS)/6_final.v \
	  --channel-chains $(CHANNEL_RESULTS)/scan_chains.json || status=1; \
	python3 scripts/four_state_sim.py || status=1; \
	exit $$status
