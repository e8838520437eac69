# The wide-tile derivative halite_fcmp_wide: revision C's function on a 2,048 x 256 tile, with pair line buffers on
# 256x32 macros, laid out anew in its own L outline

WIDE_DIR ?= build/wide
WIDE_JSON := $(WIDE_DIR)/halite_fcmp.json

# The derivative's own RTL patches (WIDE_OWN_PATCHES), its bench patch and runs (WIDE_BENCH_PATCHES, WIDE_BENCH_RUNS,
# WIDE_BENCH_SECONDS), and its flow settings and stage scripts (WIDE_ENV, WIDE_SCRIPTS)
include wide/patches.mk
include wide/bench.mk
include wide/flow.mk

WIDE_RTL_PATCHES := $(REVC_RTL_PATCHES) $(WIDE_OWN_PATCHES)
WIDE_TB_PATCHES := $(REVC_TB_PATCHES) $(WIDE_BENCH_PATCHES)

.PHONY: wide-rtl
wide-rtl: $(WIDE_JSON)

# The copy is made again when the list of patches changes, not only a patch
$(WIDE_DIR)/patches.sha1: FORCE
	@mkdir -p $(WIDE_DIR)
	@{ echo $(WIDE_RTL_PATCHES) $(WIDE_TB_PATCHES); sha1sum $(WIDE_RTL_PATCHES) $(WIDE_TB_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WIDE_JSON): designs/halite_fcmp.json $(wildcard rtl/*.sv tb/*.sv) $(WIDE_DIR)/patches.sha1 wide/wide.mk \
  wide/bench.mk scripts/patched_design.py
	$(call patched_copy,$(WIDE_DIR),$(WIDE_RTL_PATCHES),$(WIDE_TB_PATCHES))
	$(PYTHON) scripts/patched_design.py design $@ $(WIDE_DIR) --runs $(WIDE_BENCH_RUNS) --data tests/cases/wide \
	  --seconds $(WIDE_BENCH_SECONDS) --spec doc/interface_wide.rst --drop rtl/sram_2p_256x16.sv \
	  --drop-macro RM_IHPSG13_2P_256x16_c2_bm_bist

# Each stage of the flow, run on the derivative's sources in its build folder, at a pinned thread count
WIDE_STAGES := synth floorplan pdn place cts grt route eco finish check-floorplan image
WIDE_THREADS ?= 7
WIDE_MAKE = $(WIDE_ENV) FLOW_THREADS=$(WIDE_THREADS) $(MAKE) --no-print-directory BUILD_DIR=$(WIDE_DIR) \
  DESIGN_JSON=$(WIDE_JSON) $(WIDE_SCRIPTS)

.PHONY: $(addprefix wide-,$(WIDE_STAGES))
$(addprefix wide-,$(WIDE_STAGES)): wide-%: $(WIDE_JSON)
	$(WIDE_MAKE) $*

# Sign-off of the derivative, its bench, mutants and early sign-off on the synthesized netlist
WIDE_SIGNOFF := signoff run signoff/halite_fcmp_wide.toml -D wide=$(WIDE_DIR)

.PHONY: wide-bench wide-mutants wide-early wide-ci
wide-bench: $(WIDE_JSON)
	$(WIDE_SIGNOFF) --only lock,design,bench,coverage --out $(WIDE_DIR)/signoff_bench

wide-mutants: $(WIDE_JSON)
	$(WIDE_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(WIDE_DIR)/signoff_mutants

wide-early: wide-synth
	$(WIDE_SIGNOFF) --early $(WIDE_DIR)/synth.v --out $(WIDE_DIR)/signoff_early

# Landing check of the derivative: bench and coverage, the early sign-off on its synthesized netlist, the four-state
# simulation and the reset-window bench with its bad input
wide-ci: wide-synth
	$(WIDE_SIGNOFF) --only lock,design,bench,coverage --out $(WIDE_DIR)/signoff_ci
	$(MAKE) --no-print-directory wide-early
	$(MAKE) --no-print-directory wide-xcheck
	$(MAKE) --no-print-directory wide-reset-window
	$(MAKE) --no-print-directory wide-reset-window-bad-input

# Block latency on the RTL and the final netlist
include wide/latency.mk

# Formal proofs of the surviving mutants on the derivative's RTL
include wide/formal.mk

# Sign-off and the checks around it
include wide/signoff.mk

# Four-state simulation and revision C's reset-window bench at the wide tile
include wide/xcheck.mk
include wide/reset_window.mk

# Hand-off views
include wide/handoff.mk
