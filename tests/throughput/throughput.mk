# Throughput on every level's RTL: coded output just under 64 bits a clock, and a backlog behind a stalled output

THROUGHPUT_BENCH := tests/throughput/throughput_tb.sv
THROUGHPUT_CASES := tests/cases/throughput
THROUGHPUT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THROUGHPUT_LEVELS := a b c f160 wide
THROUGHPUT_JOBS := 4
THROUGHPUT_SECONDS := 900

# Folder, design file and bench options of each level. Revisions B and C and the grade send revision B's stream of
# revision A's input beats, and only the levels with FIFO_HIGH have it checked.
THROUGHPUT_DIR_a := build/throughput
THROUGHPUT_JSON_a := designs/halite_fcmp.json
THROUGHPUT_ARGS_a := +pixels=$(THROUGHPUT_CASES) +expected=$(THROUGHPUT_CASES)

THROUGHPUT_DIR_b := build/throughput_revb
THROUGHPUT_JSON_b = $(REVB_JSON)
THROUGHPUT_ARGS_b := +pixels=$(THROUGHPUT_CASES) +expected=$(THROUGHPUT_CASES)/revb +fifo_high

THROUGHPUT_DIR_c := build/throughput_revc
THROUGHPUT_JSON_c = $(REVC_JSON)
THROUGHPUT_ARGS_c := $(THROUGHPUT_ARGS_b)

THROUGHPUT_DIR_f160 := build/throughput_f160
THROUGHPUT_JSON_f160 = $(F160_JSON)
THROUGHPUT_ARGS_f160 = $(THROUGHPUT_ARGS_b) +period_ns=$(F160_PERIOD_NS)

THROUGHPUT_DIR_wide := build/throughput_wide
THROUGHPUT_JSON_wide = $(WIDE_JSON)
THROUGHPUT_ARGS_wide := +pixels=$(THROUGHPUT_CASES)/wide +expected=$(THROUGHPUT_CASES)/wide +row_beats=512 +fifo_high

# Regenerates the cases, which are committed
.PHONY: throughput-cases
throughput-cases:
	$(PYTHON) model/throughput_cases.py

# Every level runs even when an earlier one fails, and any failure fails the target
.PHONY: throughput $(addprefix throughput-,$(THROUGHPUT_LEVELS))
throughput:
	@status=0; \
	for level in $(THROUGHPUT_LEVELS); do \
	  $(MAKE) --no-print-directory throughput-$$level || { echo "throughput-$$level FAILED"; status=1; }; \
	done; \
	exit $$status

throughput-b: revb-rtl
throughput-c: revc-rtl
throughput-f160: f160-rtl
throughput-wide: wide-rtl

# The bench is built anew on each run, since the patched copies are remade from rtl/. A missing file, a build error,
# a crash or the time-out fails the level, and so does any last verdict but THROUGHPUT PASS.
# Bad input seen to fail: revision B's RTL with revision A's expected stream
# (THROUGHPUT_ARGS_b='+pixels=tests/cases/throughput +expected=tests/cases/throughput +fifo_high'), whose rows are
# not padded.
$(addprefix throughput-,$(THROUGHPUT_LEVELS)): throughput-%:
	@for file in $(THROUGHPUT_JSON_$*) $(THROUGHPUT_BENCH) tests/latency/clock_gate_cell.sv; do \
	  [ -f $$file ] || { echo "throughput-$*: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(THROUGHPUT_DIR_$*)
	@rm -f $(THROUGHPUT_DIR_$*)/throughput.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O1 \
	  -j $(THROUGHPUT_JOBS) --top-module throughput_tb --Mdir $(THROUGHPUT_DIR_$*)/obj -o throughput \
	  $(THROUGHPUT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(THROUGHPUT_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(THROUGHPUT_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  tests/latency/clock_gate_cell.sv \
	  $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(THROUGHPUT_JSON_$*)) \
	  $(THROUGHPUT_BENCH) > $(THROUGHPUT_DIR_$*)/build.log 2>&1 \
	  || { grep '%Error' $(THROUGHPUT_DIR_$*)/build.log | head -5; echo "throughput-$*: the bench did not build"; exit 1; }
	@start=$$(date +%s); \
	timeout $(THROUGHPUT_SECONDS) $(THROUGHPUT_DIR_$*)/obj/throughput $(THROUGHPUT_ARGS_$*) \
	  > $(THROUGHPUT_DIR_$*)/throughput.log 2>&1; \
	status=$$?; \
	echo "throughput-$*: simulation took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { tail -5 $(THROUGHPUT_DIR_$*)/throughput.log; \
	  echo "throughput-$*: simulation stopped with status $$status"; exit 1; }
	@grep -E '^(THROUGHPUT|output beat|clk_pix period|FIFO_HIGH not)' $(THROUGHPUT_DIR_$*)/throughput.log
	@[ "$$(grep '^THROUGHPUT' $(THROUGHPUT_DIR_$*)/throughput.log | tail -1)" = "THROUGHPUT PASS" ] \
	  || { echo "throughput-$*: THROUGHPUT FAIL"; exit 1; }

# Bad input: a copy of revision A's RTL with the 160-bit window. The target passes only when the bench built, ran to
# its own end and gave THROUGHPUT FAIL with s_pix_tready low.
THROUGHPUT_BAD_DIR := build/throughput_bad_input
THROUGHPUT_BAD_PATCH := tests/throughput/window_160.patch

.PHONY: throughput-bad-input
throughput-bad-input: $(THROUGHPUT_BAD_PATCH)
	@rm -rf $(THROUGHPUT_BAD_DIR)
	@mkdir -p $(THROUGHPUT_BAD_DIR)/rtl
	$(PYTHON) scripts/patched_design.py copy designs/halite_fcmp.json $(THROUGHPUT_BAD_DIR)
	$(REVB_PATCH) --forward -d $(THROUGHPUT_BAD_DIR) < $(THROUGHPUT_BAD_PATCH)
	@$(MAKE) --no-print-directory throughput-a THROUGHPUT_DIR_a=$(THROUGHPUT_BAD_DIR) \
	  THROUGHPUT_JSON_a=$(THROUGHPUT_BAD_DIR)/halite_fcmp.json > $(THROUGHPUT_BAD_DIR)/make.log 2>&1; \
	status=$$?; log=$(THROUGHPUT_BAD_DIR)/throughput.log; \
	if [ $$status -ne 0 ] && [ "$$(grep '^THROUGHPUT' $$log 2>/dev/null | tail -1 | cut -d' ' -f1-2)" = "THROUGHPUT FAIL" ] \
	  && grep -q "s_pix_tready fell" $$log; then \
	  grep '^THROUGHPUT' $$log; echo "throughput-bad-input: the bench fails the 160-bit window"; \
	else \
	  tail -5 $(THROUGHPUT_BAD_DIR)/make.log; echo "throughput-bad-input: the bench missed the 160-bit window"; exit 1; \
	fi

# Bad input of the drain case: a copy of revision A's RTL with lane 1's take offer valid only when no word is
# available. The target passes only when the bench built, ran to its own end and gave THROUGHPUT FAIL with group512
# failed on an idle output clock that owed a beat, while the two steady cases still pass.
THROUGHPUT_DRAIN_BAD_DIR := build/throughput_drain_bad_input
THROUGHPUT_DRAIN_BAD_PATCH := tests/throughput/take_offer_lane1.patch

.PHONY: throughput-drain-bad-input
throughput-drain-bad-input: $(THROUGHPUT_DRAIN_BAD_PATCH)
	@rm -rf $(THROUGHPUT_DRAIN_BAD_DIR)
	@mkdir -p $(THROUGHPUT_DRAIN_BAD_DIR)/rtl
	$(PYTHON) scripts/patched_design.py copy designs/halite_fcmp.json $(THROUGHPUT_DRAIN_BAD_DIR)
	$(REVB_PATCH) --forward -d $(THROUGHPUT_DRAIN_BAD_DIR) < $(THROUGHPUT_DRAIN_BAD_PATCH)
	@$(MAKE) --no-print-directory throughput-a THROUGHPUT_DIR_a=$(THROUGHPUT_DRAIN_BAD_DIR) \
	  THROUGHPUT_JSON_a=$(THROUGHPUT_DRAIN_BAD_DIR)/halite_fcmp.json > $(THROUGHPUT_DRAIN_BAD_DIR)/make.log 2>&1; \
	status=$$?; log=$(THROUGHPUT_DRAIN_BAD_DIR)/throughput.log; \
	if [ $$status -ne 0 ] && [ "$$(grep '^THROUGHPUT' $$log 2>/dev/null | tail -1 | cut -d' ' -f1-2)" = "THROUGHPUT FAIL" ] \
	  && grep -q '^THROUGHPUT group512 FAIL: .*output idle in [0-9]* clocks while it owed a beat' $$log \
	  && grep -q '^THROUGHPUT group859 PASS' $$log && grep -q '^THROUGHPUT group1000 PASS' $$log; then \
	  grep '^THROUGHPUT' $$log; \
	  echo "throughput-drain-bad-input: the drain case fails lane 1's late take offer"; \
	else \
	  tail -5 $(THROUGHPUT_DRAIN_BAD_DIR)/make.log; \
	  echo "throughput-drain-bad-input: the drain case missed lane 1's late take offer"; exit 1; \
	fi
