# ============================================================================
# Makefile
# Build and run of the channel unit testbenches
# ============================================================================

ROOT        := $(abspath ../../..)
BUILD       := $(ROOT)/build/unit_channel
SEED        ?= 1
FILL_RTL    ?= $(ROOT)/rtl/bw_fill_port.sv
CONTROL_RTL ?= $(ROOT)/rtl/bw_buffer_ctrl.sv
VERILATOR   := verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 --assert -Wno-fatal -Wno-lint -Wno-style

.PHONY: run fill control lint clean

run: fill control

fill: $(BUILD)/fill/Vtb_fill_port
	$(BUILD)/fill/Vtb_fill_port +seed=$(SEED) | tee $(BUILD)/fill_$(SEED).log
	grep -q "^tb_fill_port: PASS" $(BUILD)/fill_$(SEED).log

control: $(BUILD)/control/Vtb_buffer_ctrl
	$(BUILD)/control/Vtb_buffer_ctrl +seed=$(SEED) | tee $(BUILD)/control_$(SEED).log
	grep -q "^tb_buffer_ctrl: PASS" $(BUILD)/control_$(SEED).log

$(BUILD)/fill/Vtb_fill_port: $(ROOT)/rtl/bw_pkg.sv $(FILL_RTL) tb_fill_port.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_fill_port -Mdir $(BUILD)/fill $^

$(BUILD)/control/Vtb_buffer_ctrl: $(ROOT)/rtl/bw_pkg.sv $(CONTROL_RTL) tb_buffer_ctrl.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_buffer_ctrl -Mdir $(BUILD)/control $^

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module bw_fill_port \
	  $(ROOT)/rtl/bw_pkg.sv $(FILL_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module bw_buffer_ctrl \
	  $(ROOT)/rtl/bw_pkg.sv $(CONTROL_RTL)

clean:
	rm -rf $(BUILD)/fill $(BUILD)/control
