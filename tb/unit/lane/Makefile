# ============================================================================
# Makefile
# Unit tests of the DFE lane
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit_lane
RTL     := $(ROOT)/rtl
TESTS   := normal underflow_room underflow_ready missing_strobe early_strobe \
           early_window lane_reset core_reset reset_strobe reset_crossing
SKEWED  := $(BUILD)/bw_sample_fifo_skewed.sv
SOURCES := $(RTL)/bw_pkg.sv $(RTL)/bw_sync.sv $(RTL)/bw_output.sv \
           $(RTL)/bw_sample_fifo.sv $(SKEWED) bw_lane_tb.sv
WAIVERS := -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
           -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: all build $(TESTS)

all: $(TESTS)

build: $(BUILD)/obj/Vbw_lane_tb

# Copy of the sample FIFO whose lane reset flag crosses late, made from the RTL
$(SKEWED): $(RTL)/bw_sample_fifo.sv skew_fifo.py
	mkdir -p $(BUILD)
	python3 skew_fifo.py $< $@

$(BUILD)/obj/Vbw_lane_tb: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 2 --timescale 1ps/10fs $(WAIVERS) \
	  --top-module bw_lane_tb -Mdir $(BUILD)/obj $(SOURCES)

# A test passes only on its PASS line and a zero exit status
$(TESTS): $(BUILD)/obj/Vbw_lane_tb
	cd $(BUILD) && timeout 600 ./obj/Vbw_lane_tb +test=$@ > $@.log 2>&1 \
	  && grep -q "^PASS $@" $@.log || (grep -E "ERROR|FAIL" $(BUILD)/$@.log | head -20; exit 1)
	@grep -E "^($@:|underflow:|PASS)" $(BUILD)/$@.log
