# ============================================================================
# Makefile
# Build and run of the bw_regs unit testbench
# ============================================================================

ROOT       := $(abspath ../../..)
BUILD      ?= $(ROOT)/build/unit_regs
SEED       ?= 1
ITERATIONS ?= 1000
RTL        ?= $(ROOT)/rtl/bw_regs.sv

SOURCES := $(ROOT)/rtl/bw_pkg.sv \
           $(ROOT)/rtl/bw_sync.sv \
           $(ROOT)/rtl/bw_reset_sync.sv \
           $(ROOT)/rtl/bw_reset_pipe.sv \
           $(RTL) \
           bw_regs_tb_pkg.sv \
           bw_regs_channel_stub.sv \
           bw_regs_tb.sv

.PHONY: run lint clean

run: $(BUILD)/obj/Vbw_regs_tb
	$(BUILD)/obj/Vbw_regs_tb +seed=$(SEED) +iterations=$(ITERATIONS) +verilator+seed+$(SEED) \
	  | tee $(BUILD)/run_$(SEED).log
	grep -q "^bw_regs_tb: PASS" $(BUILD)/run_$(SEED).log

$(BUILD)/obj/Vbw_regs_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 1 --build-jobs 1 --unroll-count 8 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bw_regs_tb -Mdir $(BUILD)/obj $(SOURCES)

lint:
	verilator --lint-only -Wall -Wno-IMPORTSTAR -Wno-UNUSEDPARAM --top-module bw_regs \
	  $(ROOT)/rtl/bw_pkg.sv $(ROOT)/rtl/bw_sync.sv $(RTL)

clean:
	rm -rf $(BUILD)/obj
