# ============================================================================
# Makefile
# Basswood-FHD build, test and sign-off targets
# ============================================================================

SHELL    := /bin/bash
BUILD    ?= build
SIGNOFF  ?= signoff

.PHONY: all lint bench bench-mutants coverage ci signoff signoff-channel signoff-top signoff-scripts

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

# Everything that CI runs
ci: bench-mutants ci-flow ci-early

# ----------------------------------------------------------------------------
# Sign-off of both levels, from RTL to GDS
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 6

signoff: signoff-channel signoff-top signoff-scripts

signoff-channel: channel-abstract
	$(SIGNOFF) run signoff/bw_channel.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bw_channel

signoff-top: top-final
	$(SIGNOFF) run signoff/bw_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bw_top
