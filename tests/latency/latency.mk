# Block latency simulation: make -f tests/latency/latency.mk latency (from the project root)

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/halite_fcmp.json'))['files']))")
LATENCY_DIR := build/latency

$(LATENCY_DIR)/latency: tests/latency/latency_tb.sv tests/latency/clock_gate_cell.sv $(RTL_FILES)
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O1 -j 4 \
	  --top-module latency_tb --Mdir $(LATENCY_DIR) -o latency -Irtl \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  tests/latency/clock_gate_cell.sv $(RTL_FILES) tests/latency/latency_tb.sv > $(LATENCY_DIR)/build.log \
	  || { grep '%Error' $(LATENCY_DIR)/build.log; exit 1; }

.PHONY: latency
latency: $(LATENCY_DIR)/latency
	$(LATENCY_DIR)/latency | tee $(LATENCY_DIR)/latency.log
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log
