# ============================================================================
# Makefile
# Unit testbench of the IFFT engine
# ============================================================================

ROOT    := ../../..
BUILD   := $(ROOT)/build/unit_fft
VECTORS := $(BUILD)/vectors
THREADS := 2
SINGLE  := $(BUILD)/single

SOURCES := $(ROOT)/rtl/bw_pkg.sv \
           icg_model.sv \
           $(ROOT)/rtl/bw_clock_gate.sv \
           $(ROOT)/rtl/bw_sram_256x32.sv \
           $(ROOT)/tb/macros/fakeram7_256x32.sv \
           $(ROOT)/rtl/bw_fft_adder.sv \
           $(ROOT)/rtl/bw_fft_product.sv \
           $(ROOT)/rtl/bw_fft_butterfly.sv \
           $(ROOT)/rtl/bw_fft_engine.sv \
           tb_fft_engine.sv

.PHONY: test test_single mutants cross synth synth_single clean

test: $(BUILD)/obj/Vtb_fft_engine $(VECTORS)/count.hex
	$(BUILD)/obj/Vtb_fft_engine +vectors=$(VECTORS) | tee $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log

$(BUILD)/obj/Vtb_fft_engine: $(SOURCES)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module tb_fft_engine -Mdir $(BUILD)/obj -CFLAGS -O1 $(SOURCES)

# One butterfly per cycle, from a copy of the package

test_single: $(VECTORS)/count.hex
	mkdir -p $(SINGLE)
	sed 's/BUTTERFLIES      = 2;/BUTTERFLIES      = 1;/' $(ROOT)/rtl/bw_pkg.sv > $(SINGLE)/bw_pkg.sv
	grep -q 'BUTTERFLIES      = 1;' $(SINGLE)/bw_pkg.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module tb_fft_engine -Mdir $(SINGLE)/obj -CFLAGS -O1 \
	  $(SINGLE)/bw_pkg.sv $(filter-out $(ROOT)/rtl/bw_pkg.sv,$(SOURCES))
	$(SINGLE)/obj/Vtb_fft_engine +vectors=$(VECTORS) | tee $(SINGLE)/test.log
	grep -q '^PASS' $(SINGLE)/test.log

$(VECTORS)/count.hex: fft_golden.py
	mkdir -p $(VECTORS)
	python3 fft_golden.py --out $(VECTORS)

clean:
	rm -rf $(BUILD)/obj $(VECTORS) $(BUILD)/test.log

mutants: $(VECTORS)/count.hex
	python3 mutants.py

cross:
	python3 cross_check.py

# Synthesis and a rough placed timing check at SS, from run-time copies of
# the ASAP7 libraries
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBS    := $(BUILD)/lib/SEQ_RVT_SS.lib

$(LIBS):
	mkdir -p $(BUILD)/lib
	for kind in AO OA SIMPLE; do \
	  zcat $(LIB_DIR)/asap7sc7p5t_$${kind}_RVT_SS_nldm_211120.lib.gz > $(BUILD)/lib/$${kind}_RVT_SS.lib; \
	done
	zcat $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz > $(BUILD)/lib/INVBUF_RVT_SS.lib
	cp $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(BUILD)/lib/SEQ_RVT_SS.lib

synth: $(LIBS)
	mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth SYNTH_PACKAGE=$(ROOT)/rtl/bw_pkg.sv \
	  yosys -c synth.tcl > $(BUILD)/synth/yosys.log
	SYNTH_OUT=$(BUILD)/synth openroad -threads $(THREADS) -exit -no_init sta.tcl \
	  > $(BUILD)/synth/sta.log
	grep -E 'cells$$|DFF' $(BUILD)/synth/stat.txt
	grep -E '^(wns|tns)|^violation|Design area' $(BUILD)/synth/sta.log

synth_single: $(LIBS)
	mkdir -p $(SINGLE)/synth
	sed 's/BUTTERFLIES      = 2;/BUTTERFLIES      = 1;/' $(ROOT)/rtl/bw_pkg.sv > $(SINGLE)/bw_pkg.sv
	SYNTH_OUT=$(SINGLE)/synth SYNTH_PACKAGE=$(SINGLE)/bw_pkg.sv \
	  yosys -c synth.tcl > $(SINGLE)/synth/yosys.log
	SYNTH_OUT=$(SINGLE)/synth openroad -threads $(THREADS) -exit -no_init sta.tcl \
	  > $(SINGLE)/synth/sta.log
	grep -E 'cells$$|DFF' $(SINGLE)/synth/stat.txt
	grep -E '^(wns|tns)|^violation|Design area' $(SINGLE)/synth/sta.log
