# Revision C: revision A's RTL with revision B's patches of eco/ and the patches of revc/, built from synthesis
# to GDS by revision A's stage scripts, except where revision C names its own

REVC_DIR := build/revc
REVC_JSON := $(REVC_DIR)/halite_fcmp.json
REVC_RTL_PATCHES := $(REVB_RTL_PATCHES) revc/gating.patch
REVC_TB_PATCHES := $(REVB_TB_PATCHES)

# Stage scripts of revision C where revision A's would change
REVC_SCRIPTS := PLACE_TCL=flow/revc_place.tcl CTS_TCL=flow/revc_cts.tcl

.PHONY: revc-rtl
revc-rtl: $(REVC_JSON)

$(REVC_JSON): designs/halite_fcmp.json $(wildcard rtl/*.sv tb/*.sv) $(REVC_RTL_PATCHES) $(REVC_TB_PATCHES) revc/revc.mk \
  scripts/patched_design.py
	$(call patched_copy,$(REVC_DIR),$(REVC_RTL_PATCHES),$(REVC_TB_PATCHES))
	$(PYTHON) scripts/patched_design.py design $@ $(REVC_DIR) --plusargs +test=rows +test=fifo_high

# Each stage of revision A's flow, run on revision C's sources in revision C's build folder
REVC_STAGES := synth floorplan pdn place cts grt route eco finish check-floorplan image
# Revision C's flow runs at 7 threads, so that it can run beside revision A's at 8 on 15 cores; its results
# repeat exactly only at that count.
REVC_THREADS := 7
REVC_MAKE = FLOW_THREADS=$(REVC_THREADS) $(MAKE) --no-print-directory BUILD_DIR=$(REVC_DIR) DESIGN_JSON=$(REVC_JSON) \
  $(REVC_SCRIPTS)

.PHONY: $(addprefix revc-,$(REVC_STAGES))
$(addprefix revc-,$(REVC_STAGES)): revc-%: $(REVC_JSON)
	$(REVC_MAKE) $*

# Revision C's sign-off: the own checks on its final database, then the sign-off command. Every step runs, and any
# failure fails the target. Revision A's final files are only read, as the frozen start of the pins and outline.
REVC_SIGNOFF := signoff run signoff/halite_fcmp_revc.toml -D revc=$(REVC_DIR) -D base=$(REVB_BASE)
REVC_CHECKS := check-floorplan scan-check spare-check clock-check density-check

# The own checks write into build/checks_revc, so that they can run beside another level's.
.PHONY: revc-layout revc-checks revc-signoff revc-bench revc-mutants revc-early revc-ci

# make signoff builds revision C's layout once and then gives every later step REVC_FLOW empty, so that a failed
# flow is not run again for each check
REVC_FLOW ?= revc-finish

revc-layout: $(REVC_FLOW)

revc-checks: revc-layout
	@status=0; \
	for check in $(REVC_CHECKS); do \
	  $(MAKE) --no-print-directory $(REVB_KEEP_BASE) $$check CHECKS_PLACED_DB=$(REVC_DIR)/final.odb \
	    CHECKS_FINAL_DB=$(REVC_DIR)/final.odb CHECKS_FINAL_GDS=$(REVC_DIR)/final.gds \
	    CHECKS_SCAN_REPORT=$(REVC_DIR)/reports/scan_chains.txt CHECKS_OUT=build/checks_revc \
	    || { echo "own check $$check on revision C FAILED"; status=1; }; \
	done; \
	exit $$status

revc-signoff: revc-layout
	@status=0; \
	$(MAKE) --no-print-directory revc-checks || status=1; \
	$(REVC_SIGNOFF) --out build/signoff_revc || status=1; \
	exit $$status

# Bench, coverage and mutants of revision C through the sign-off command
revc-bench: $(REVC_JSON)
	$(REVC_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_revc_bench

revc-mutants: $(REVC_JSON)
	$(REVC_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_revc_mutants

# Constraints on revision C's synthesized netlist, before any layout
revc-early: revc-synth
	$(REVC_SIGNOFF) --early $(REVC_DIR)/synth.v --out build/signoff_revc_early

# Landing check of revision C: its bench, extra bench and coverage, the early sign-off on its synthesized netlist,
# the reset-window bench on its bad input, the proof that its clock gates change no value of revision B, and the
# survivors' proofs on its RTL
revc-ci: revc-synth
	$(REVC_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_revc_ci
	$(MAKE) --no-print-directory revc-early
	$(MAKE) --no-print-directory revc-reset-window-bad-input
	$(MAKE) --no-print-directory revc-gating-formal
	$(MAKE) --no-print-directory revc-formal

# Checks that read revision C's sign-off parasitics, power and activity, or its final netlist: SRAM-input hold,
# the power account by class and tree level, and the block latency on its RTL and final netlist
.PHONY: revc-after-signoff
revc-after-signoff:
	@status=0; \
	$(MAKE) --no-print-directory sram-hold HOLD_DB=$(REVC_DIR)/final.odb HOLD_PARASITICS=build/signoff_revc/parasitics \
	  || { echo "own check sram-hold on revision C FAILED"; status=1; }; \
	$(MAKE) --no-print-directory power-account POWER_DIR=build/signoff_revc POWER_OUT=build/power_account_revc \
	  || { echo "power account of revision C FAILED"; status=1; }; \
	$(MAKE) --no-print-directory revb-latency-netlist REVB_LATENCY_JSON=$(REVC_JSON) REVB_LATENCY_DIR=$(REVC_DIR)/latency \
	  REVB_LATENCY_NETLIST_DIR=$(REVC_DIR)/latency_netlist NETLIST=$(REVC_DIR)/final.v \
	  || { echo "own check latency on revision C FAILED"; status=1; }; \
	exit $$status

# Reset-window bench, the extra bench of revision C's sign-off, run on its own: a pixel reset while the merger holds
# part of a beat, then a whole frame against the model (design review R20). A run passes only when the simulation
# ends by itself, its last bench verdict is BENCH PASS and no BENCH FAIL line was printed. A missing file, a build
# error or a run past the time-out fails.
REVC_RESET_WINDOW_JSON ?= $(REVC_JSON)
REVC_RESET_WINDOW_DIR ?= $(REVC_DIR)/reset_window
REVC_RESET_WINDOW_BAD_DIR ?= $(REVC_DIR)/reset_window_bad_input
REVC_RESET_WINDOW_BENCH := tests/revc/reset_window_tb.sv
REVC_RESET_WINDOW_BAD_PATCH := tests/revc/fill_copy_gated.patch
REVC_RESET_WINDOW_RUNS := case=dense,pause_beat=30000 case=workload,pause_beat=20000 case=bright,pause_beat=40000
REVC_RESET_WINDOW_SECONDS := 600

# Bench on the RTL files of a design file, built into a folder
define revc_reset_window_build
@for file in $(1) $(REVC_RESET_WINDOW_BENCH) tests/latency/clock_gate_cell.sv; do \
	  [ -f $$file ] || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
	missing = [path for path in files if not os.path.isfile(path)]; \
	[print("missing RTL file " + path) for path in missing]; \
	sys.exit(1 if missing or not files else 0)' $(1) || { echo "$@: the RTL of $(1) is incomplete"; exit 1; }
	@rm -rf $(2)/obj $(2)/*.log
	@mkdir -p $(2)
	timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -O1 -j 2 \
	  --top-module reset_window_tb --Mdir $(2)/obj -o reset_window \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  tests/latency/clock_gate_cell.sv \
	  $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)) \
	  $(REVC_RESET_WINDOW_BENCH) > $(2)/build.log 2>&1 \
	  || { grep '%Error' $(2)/build.log | head -5; echo "$@: the bench did not build (log in $(2)/build.log)"; exit 1; }
endef

# One simulation of a plusarg set, leaving its log, exit status and last verdict in shell variables
define revc_reset_window_run
log=$(1)/$$(echo $$run | tr ',' '_').log; \
	  timeout $(REVC_RESET_WINDOW_SECONDS) $(1)/obj/reset_window $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -1)
endef

.PHONY: revc-reset-window revc-reset-window-bad-input
revc-reset-window: $(REVC_RESET_WINDOW_JSON)
	$(call revc_reset_window_build,$(REVC_RESET_WINDOW_JSON),$(REVC_RESET_WINDOW_DIR))
	@failed=0; \
	for run in $(REVC_RESET_WINDOW_RUNS); do \
	  $(call revc_reset_window_run,$(REVC_RESET_WINDOW_DIR)); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (exit status $$status, last verdict: $${verdict:-none})"; \
	    grep -m5 '^BENCH FAIL\|%Error' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "revc-reset-window: every run passed on $(REVC_RESET_WINDOW_JSON)"; \
	else \
	  echo "revc-reset-window: $$failed runs failed on $(REVC_RESET_WINDOW_JSON)"; exit 1; \
	fi

# Bad input of the bench: a copy of the RTL with fill_copy behind a clock gate that is closed through a pixel reset,
# and without the RTL's assertion on the copy. Every run must end by itself with BENCH FAIL and print no BENCH PASS.
# The patch is applied with --forward, because --batch alone would reverse it on RTL that already holds the change.
revc-reset-window-bad-input: $(REVC_RESET_WINDOW_JSON) $(REVC_RESET_WINDOW_BAD_PATCH)
	@rm -rf $(REVC_RESET_WINDOW_BAD_DIR)/rtl
	@mkdir -p $(REVC_RESET_WINDOW_BAD_DIR)/rtl
	$(PYTHON) scripts/patched_design.py copy $(REVC_RESET_WINDOW_JSON) $(REVC_RESET_WINDOW_BAD_DIR)
	$(REVB_PATCH) --forward -d $(REVC_RESET_WINDOW_BAD_DIR) < $(REVC_RESET_WINDOW_BAD_PATCH)
	$(call revc_reset_window_build,$(REVC_RESET_WINDOW_BAD_DIR)/halite_fcmp.json,$(REVC_RESET_WINDOW_BAD_DIR))
	@missed=0; \
	for run in $(REVC_RESET_WINDOW_RUNS); do \
	  $(call revc_reset_window_run,$(REVC_RESET_WINDOW_BAD_DIR)); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "caught $$run: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "missed $$run (exit status $$status, last verdict: $${verdict:-none})"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then \
	  echo "revc-reset-window-bad-input: the bench fails every run with fill_copy gated through the reset"; \
	else \
	  echo "revc-reset-window-bad-input: the bench missed the gated fill_copy in $$missed runs"; exit 1; \
	fi

# A whole sign-off run of revision C that renews its rows of runs/signoff.csv
.PHONY: revc-record
revc-record: revc-layout
	$(REVC_SIGNOFF) --record --out build/signoff_revc
