# Revision B: the patches of eco/ on a copy of revision A's sources, the ECO on revision A's final
# database, and its sign-off

REVB_DIR := build/revb
REVB_BASE := build/$(DESIGN)
REVB_JSON := $(REVB_DIR)/halite_fcmp.json
REVB_RTL_PATCHES := eco/change1_row_padding.patch eco/change2_fifo_high.patch
REVB_TB_PATCHES := eco/tb_revb.patch

# A patch must apply exactly, so any failed or fuzzy hunk stops the build
REVB_PATCH := patch -p1 --no-backup-if-mismatch --batch --fuzz=0

# A copy of rtl/ and tb/ in a folder, with RTL and bench patches applied in order
define patched_copy
rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	@for patch_file in $(2); do \
	  echo "applying $$patch_file"; \
	  $(REVB_PATCH) -d $(1) < $$patch_file || exit 1; \
	done
	cp -r tb $(1)/tb
	@for patch_file in $(3); do \
	  echo "applying $$patch_file"; \
	  $(REVB_PATCH) -d $(1) < $$patch_file || exit 1; \
	done
endef

.PHONY: revb-rtl revb-synth revb-layout revb-image revb-signoff revb-bench revb-mutants revb-formal revb-probe revb-ci
revb-rtl: $(REVB_JSON)

$(REVB_JSON): designs/halite_fcmp.json $(wildcard rtl/*.sv tb/*.sv) $(REVB_RTL_PATCHES) $(REVB_TB_PATCHES) eco/revb.mk
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	@for patch_file in $(REVB_RTL_PATCHES); do \
	  echo "applying $$patch_file"; \
	  $(REVB_PATCH) -d $(REVB_DIR) < $$patch_file || exit 1; \
	done
	@if [ -n "$(strip $(REVB_TB_PATCHES))" ]; then \
	  cp -r tb $(REVB_DIR)/tb; \
	  for patch_file in $(REVB_TB_PATCHES); do \
	    echo "applying $$patch_file"; \
	    $(REVB_PATCH) -d $(REVB_DIR) < $$patch_file || exit 1; \
	  done; \
	fi
	@$(PYTHON) -c 'import json, os, sys; \
	design = json.load(open("designs/halite_fcmp.json")); \
	moved = lambda path: os.path.join(sys.argv[2], path) if os.path.exists(os.path.join(sys.argv[2], path)) else path; \
	design["files"] = [moved(path) for path in design["files"]]; \
	design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	design["bench"]["plusargs"] += ["+test=rows", "+test=fifo_high"]; \
	json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(REVB_DIR)

# Synthesis of the patched copy, through the same script as revision A
revb-synth: $(REVB_DIR)/synth.v
$(REVB_DIR)/synth.v: $(REVB_JSON) flow/synth.tcl flow/abc.script
	@mkdir -p $(REVB_DIR)/logs
	DESIGN_JSON=$(REVB_JSON) BUILD_DIR=$(REVB_DIR) $(YOSYS) -q -l $(REVB_DIR)/logs/synth.log -c flow/synth.tcl
	@cat $(REVB_DIR)/synth_report.txt

# Layout steps rerun only when the content of their inputs changes, as revision A's stages do
define revb_stamp
$(REVB_DIR)/$(1).sha1: $(2) FORCE
	@mkdir -p $(REVB_DIR)/logs $(REVB_DIR)/reports
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

REVB_ECO := flow/revb_spares.tcl $(SETUP)
$(eval $(call revb_stamp,change1,$(REVB_BASE)/final.odb $(REVB_DIR)/synth.v flow/revb_change1.tcl $(REVB_ECO)))
$(eval $(call revb_stamp,change2,$(REVB_DIR)/5_eco_change1.odb flow/revb_change2.tcl $(REVB_ECO)))
$(eval $(call revb_stamp,finish,$(REVB_DIR)/5_eco_change2.odb $(REVB_BASE)/final.odb flow/revb_finish.tcl flow/stream.tcl flow/stream.py $(REVB_ECO)))

# ECO on revision A's final database: row padding, then the FIFO_HIGH bit, then the views
revb-layout: $(REVB_DIR)/final.gds

$(REVB_DIR)/5_eco_change1.odb: $(REVB_DIR)/change1.sha1
	BUILD_DIR=$(REVB_DIR) REVB_BASE=$(REVB_BASE) $(OPENROAD) flow/revb_change1.tcl > $(REVB_DIR)/logs/change1.log 2>&1 \
	  || (tail -20 $(REVB_DIR)/logs/change1.log; exit 1)
	@cat $(REVB_DIR)/reports/revb_change1_summary.txt

$(REVB_DIR)/5_eco_change2.odb: $(REVB_DIR)/change2.sha1
	BUILD_DIR=$(REVB_DIR) REVB_BASE=$(REVB_BASE) $(OPENROAD) flow/revb_change2.tcl > $(REVB_DIR)/logs/change2.log 2>&1 \
	  || (tail -20 $(REVB_DIR)/logs/change2.log; exit 1)
	@cat $(REVB_DIR)/reports/revb_change2_summary.txt

$(REVB_DIR)/final.odb $(REVB_DIR)/final.v $(REVB_DIR)/final.def $(REVB_DIR)/final.gds &: $(REVB_DIR)/finish.sha1
	BUILD_DIR=$(REVB_DIR) REVB_BASE=$(REVB_BASE) $(OPENROAD) flow/revb_finish.tcl > $(REVB_DIR)/logs/finish.log 2>&1 \
	  || (tail -20 $(REVB_DIR)/logs/finish.log; exit 1)
	@cat $(REVB_DIR)/reports/revb_finish_summary.txt

# Picture of the nets that the two changes rerouted, change 1 in the first highlight colour
revb-image: $(REVB_DIR)/reports/eco_nets.png
$(REVB_DIR)/reports/eco_nets.png: $(REVB_DIR)/final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE=$@ \
	  IMAGE_NETS="$(REVB_DIR)/reports/revb_change1_nets.txt $(REVB_DIR)/reports/revb_change2_nets.txt" \
	  $(OPENROAD) scripts/layout_image.tcl > $(REVB_DIR)/logs/image.log 2>&1 || (tail -5 $(REVB_DIR)/logs/image.log; exit 1)
	@grep '^highlighted' $(REVB_DIR)/logs/image.log

# Revision B's sign-off: the own checks that apply to its final database, the layer XOR, then the
# sign-off command. The spare check is left out, since revision B spends spares by design, and the
# scan check reads revision A's chain report, since the ECO keeps every chain. Every step runs, and
# any failure fails the target. Revision A's final files are brought up to date before the recipe, so
# the sub-makes keep them as they are.
REVB_SIGNOFF := signoff run signoff/halite_fcmp_revb.toml -D revb=$(REVB_DIR) -D base=$(REVB_BASE)
REVB_CHECKS := check-floorplan scan-check clock-check density-check
REVB_KEEP_BASE := -o $(REVB_BASE)/final.odb -o $(REVB_BASE)/final.v -o $(REVB_BASE)/final.gds
# make signoff gives the sign-off command a wrapper that waits for one of its slots, and --record
SIGNOFF_SLOT ?=
SIGNOFF_RECORD ?=

revb-signoff: revb-layout
	@status=0; \
	for check in $(REVB_CHECKS); do \
	  $(MAKE) --no-print-directory $(REVB_KEEP_BASE) $$check CHECKS_PLACED_DB=$(REVB_DIR)/final.odb CHECKS_FINAL_DB=$(REVB_DIR)/final.odb \
	    CHECKS_FINAL_GDS=$(REVB_DIR)/final.gds CHECKS_SCAN_REPORT=$(REVB_BASE)/reports/scan_chains.txt CHECKS_OUT=build/checks_revb \
	    || { echo "own check $$check on revision B FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory layer-xor || { echo "layer XOR FAILED"; status=1; }; \
	$(SIGNOFF_SLOT) $(REVB_SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff_revb || status=1; \
	exit $$status

# Bench, coverage and mutants of revision B through the sign-off command
revb-bench: $(REVB_JSON)
	$(REVB_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_revb_bench

revb-mutants: $(REVB_JSON)
	$(REVB_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_revb_mutants

# Formal proof that at_high_level without its reset changes no port of lane_fifo, then the same miter on a mutant
# that loads the flag one word early, which must fail. The proof passes only on exit code 0 with PASS, and the fail
# check only on exit code 2 with FAIL. A time-out (600 s in the .sby), an undecided proof or a missing tool fails.
# The .sby reads the mutants from build/revb/formal/mutants.
REVB_FORMAL_DIR := $(REVB_DIR)/formal

# One task of fifo_at_high_level.sby, which must end with the given exit code and status
define revb_sby
@run=$(abspath $(REVB_FORMAL_DIR))/fifo_at_high_level-$(1); \
	rm -rf $$run; \
	cd tests/formal && sby -f fifo_at_high_level.sby -d $$run $(1) > $$run.log 2>&1; \
	code=$$?; \
	status=$$(cat $$run/status 2>/dev/null); \
	echo "revb-formal: fifo_at_high_level-$(1) $${status:-no status} (exit $$code), expected $(3)"; \
	test $$code -eq $(2) && test "$${status%% *}" = $(3) || (tail -5 $$run.log; exit 1)
endef

revb-formal: $(REVB_JSON)
	@mkdir -p $(REVB_FORMAL_DIR)/mutants
	@for name in fifo_at_high_level fifo_high_level_early; do \
	  $(PYTHON) tests/formal/mutate.py --root $(REVB_DIR) $$name $(REVB_FORMAL_DIR)/mutants/$$name.sv || exit 1; \
	done
	$(call revb_sby,never_reset,0,PASS)
	$(call revb_sby,early,2,FAIL)
	@echo "revb-formal: the proof passes, and the reachable mutant fails"

# FIFO level simulation: every run of revision B's bench with the lane FIFO fills probed, so that each crossing of
# 192 words is judged exactly and a lane FIFO is held at 192 words, which the ports can't show
REVB_PROBE_DIR := $(REVB_DIR)/probe
REVB_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REVB_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_JSON))
REVB_RUNS = $$($(PYTHON) -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REVB_JSON))

$(REVB_PROBE_DIR)/probe_sim: $(REVB_JSON) tests/latency/clock_gate_cell.sv
	@mkdir -p $(REVB_PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DFUNCTIONAL -O1 -j 2 \
	  --Mdir $(REVB_PROBE_DIR) -o probe_sim \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  tests/latency/clock_gate_cell.sv $(REVB_FILES) $(REVB_DIR)/tb/halite_fcmp_tb.sv $(REVB_DIR)/tb/halite_fcmp_tb_probe.sv \
	  > $(REVB_PROBE_DIR)/build.log 2>&1 || { grep '%Error' $(REVB_PROBE_DIR)/build.log; exit 1; }

# Every run must print BENCH PASS. The fifo_high run must also print the probes' count, which shows that they were
# built in.
revb-probe: $(REVB_PROBE_DIR)/probe_sim
	@status=0; \
	for run in $(REVB_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); log=$(REVB_PROBE_DIR)/$$name.log; \
	  if $(REVB_PROBE_DIR)/probe_sim $$(echo $$run | tr ',' ' ') +period_ns=7.142 > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name"; grep -m5 'BENCH FAIL' $$log; status=1; \
	  fi; \
	done; \
	grep '^fifo_high: probes saw' $(REVB_PROBE_DIR)/test=fifo_high.log || { echo "FAIL the probes were not built in"; status=1; }; \
	grep '^fifo_high: lane 0 at 192 words in\|same clock with\|crossings came' $(REVB_PROBE_DIR)/test=fifo_high.log; \
	exit $$status

# Landing check of revision B: its bench and coverage, the early sign-off on its synthesized netlist, since the
# landing check builds no ECO, and the FIFO level simulation
revb-ci: $(REVB_DIR)/synth.v
	$(REVB_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_revb_ci
	$(REVB_SIGNOFF) --early $(REVB_DIR)/synth.v --out build/signoff_revb_early
	$(MAKE) --no-print-directory revb-probe

# Block latency of revision B. The RTL run probes the FIFO writes and the funnel's intake, checks that the window
# takes each block's last word at the edge of that intake, and also prints each case port to port. The netlist run
# sees only the ports and sends only the synthetic frame, which holds every case, and must give exactly the RTL's
# port-to-port figures. Neither target builds its inputs, so a missing file fails.
# Bad inputs seen to fail: revision A's RTL (REVB_LATENCY_JSON=designs/halite_fcmp.json), whose rows are not padded,
# and revision A's synthesized netlist (NETLIST=build/halite_fcmp/synth.v). Revision A itself is measured with
# REVB_LATENCY_DEFINES=-DREVISION_A and REVB_LATENCY_DIR and REVB_LATENCY_NETLIST_DIR set to folders of its own.
# REVB_LATENCY_PLUSARGS goes to both simulations, for example +period_ns=6.25 for the 160 MHz grade.
# REVB_LATENCY_BENCH and REVB_LATENCY_TOP name another bench of the same ports, such as the wide derivative's, and
# REVB_LATENCY_JOBS sets Verilator's build jobs.
REVB_LATENCY_DIR := $(REVB_DIR)/latency
REVB_LATENCY_NETLIST_DIR := $(REVB_DIR)/latency_netlist
REVB_LATENCY_JSON ?= $(REVB_JSON)
REVB_LATENCY_DEFINES ?=
REVB_LATENCY_PLUSARGS ?=
REVB_LATENCY_BENCH ?= tests/latency/latency_revb_tb.sv
REVB_LATENCY_TOP ?= latency_revb_tb
REVB_LATENCY_JOBS ?= 4
REVB_LATENCY_CASES := mid_row row_end_pad0 row_end_pad1 row_end_pad31 frame_end
REVB_LATENCY_PORTS := $(addsuffix _port,$(REVB_LATENCY_CASES) lane3_behind_full_group row_tail)
REVB_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST ?= $(REVB_DIR)/final.v

# Every named figure once, no failure line, and LATENCY PASS as the last verdict of the log
define revb_latency_judge
@status=0; \
	for name in $(2); do \
	  [ "$$(grep -cE "^LATENCY $$name [0-9]+$$" $(1))" -eq 1 ] \
	    || { echo "$(1): no single figure for $$name"; status=1; }; \
	done; \
	grep '^LATENCY FAIL' $(1) && status=1; \
	[ "$$(grep '^LATENCY' $(1) | tail -1)" = "LATENCY PASS" ] || { echo "$(1): no LATENCY PASS"; status=1; }; \
	exit $$status
endef

.PHONY: revb-latency revb-latency-netlist
revb-latency:
	@for file in $(REVB_LATENCY_JSON) $(REVB_LATENCY_BENCH) tests/latency/clock_gate_cell.sv; do \
	  [ -f $$file ] || { echo "revb-latency: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REVB_LATENCY_DIR)
	@rm -f $(REVB_LATENCY_DIR)/latency.log
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL $(REVB_LATENCY_DEFINES) -O1 -j $(REVB_LATENCY_JOBS) --top-module $(REVB_LATENCY_TOP) \
	  --Mdir $(REVB_LATENCY_DIR)/obj -o latency_revb \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  tests/latency/clock_gate_cell.sv \
	  $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_LATENCY_JSON)) \
	  $(REVB_LATENCY_BENCH) > $(REVB_LATENCY_DIR)/build.log 2>&1 \
	  || { grep '%Error' $(REVB_LATENCY_DIR)/build.log | head -5; exit 1; }
	@timeout 600 $(REVB_LATENCY_DIR)/obj/latency_revb $(REVB_LATENCY_PLUSARGS) \
	  > $(REVB_LATENCY_DIR)/latency.log 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || { tail -5 $(REVB_LATENCY_DIR)/latency.log; \
	  echo "revb-latency: simulation stopped with status $$status"; exit 1; }
	@grep -E '^LATENCY|^[a-z].*: [0-9]+ blocks with' $(REVB_LATENCY_DIR)/latency.log
	$(call revb_latency_judge,$(REVB_LATENCY_DIR)/latency.log,$(REVB_LATENCY_CASES) $(REVB_LATENCY_PORTS) bounded_max)

# The kit's cell models clock through the delayed signals of their timing checks, which Icarus drives only from
# version 13 on. A copy of them with 100 ps clock-to-Q keeps a flop behind a clock gate from taking its neighbour's
# new output in the same time step, as in the scan check.
revb-latency-netlist: revb-latency
	@[ -f $(NETLIST) ] || { echo "revb-latency-netlist: $(NETLIST) is missing"; exit 1; }
	@version=$$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p'); \
	  [ "$${version:-0}" -ge 13 ] || { echo "revb-latency-netlist: Icarus Verilog 13 or later is needed"; exit 1; }
	@mkdir -p $(REVB_LATENCY_NETLIST_DIR)
	@rm -f $(REVB_LATENCY_NETLIST_DIR)/latency.log $(REVB_LATENCY_NETLIST_DIR)/latency.vvp
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $(REVB_CELL_MODELS)/sg13g2_stdcell.v \
	  > $(REVB_LATENCY_NETLIST_DIR)/cells_q_delay.v
	@[ "$$(grep -c 'buf #0.1 (Q' $(REVB_LATENCY_NETLIST_DIR)/cells_q_delay.v)" -ge 20 ] \
	  || { echo "revb-latency-netlist: flop outputs not delayed in the cell models"; exit 1; }
	iverilog -g2012 -DFUNCTIONAL -DNETLIST $(REVB_LATENCY_DEFINES) \
	  -s $(REVB_LATENCY_TOP) -o $(REVB_LATENCY_NETLIST_DIR)/latency.vvp \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	  $(REVB_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(REVB_LATENCY_NETLIST_DIR)/cells_q_delay.v $(REVB_CELL_MODELS)/sg13g2_udp.v \
	  $(NETLIST) $(REVB_LATENCY_BENCH) > $(REVB_LATENCY_NETLIST_DIR)/build.log 2>&1 \
	  || { grep -iv 'sorry: ifnone' $(REVB_LATENCY_NETLIST_DIR)/build.log | head -5; exit 1; }
	@timeout 2400 vvp -n $(REVB_LATENCY_NETLIST_DIR)/latency.vvp $(REVB_LATENCY_PLUSARGS) \
	  > $(REVB_LATENCY_NETLIST_DIR)/latency.log 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || { tail -5 $(REVB_LATENCY_NETLIST_DIR)/latency.log; \
	  echo "revb-latency-netlist: simulation stopped with status $$status"; exit 1; }
	@grep '^LATENCY' $(REVB_LATENCY_NETLIST_DIR)/latency.log
	$(call revb_latency_judge,$(REVB_LATENCY_NETLIST_DIR)/latency.log,$(REVB_LATENCY_PORTS))
	@grep -E '^LATENCY [a-z0-9_]+_port ' $(REVB_LATENCY_DIR)/latency.log > $(REVB_LATENCY_NETLIST_DIR)/rtl_ports.txt
	@grep -E '^LATENCY [a-z0-9_]+_port ' $(REVB_LATENCY_NETLIST_DIR)/latency.log \
	  > $(REVB_LATENCY_NETLIST_DIR)/netlist_ports.txt
	@diff $(REVB_LATENCY_NETLIST_DIR)/rtl_ports.txt $(REVB_LATENCY_NETLIST_DIR)/netlist_ports.txt \
	  || { echo "revb-latency-netlist: $(NETLIST) differs from the RTL port to port"; exit 1; }
	@echo "revb-latency-netlist: $(NETLIST) gives the RTL's port-to-port figures"
