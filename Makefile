DESIGN := halite_fcmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= designs/$(DESIGN).json
BUILD_DIR ?= build/$(DESIGN)
PYTHON ?= python3
OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys

export BUILD_DIR DESIGN_JSON

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SETUP := flow/setup.tcl constraints/func.sdc

# Stage scripts. Revision A's build uses these; revision C names its own where A's would change (revc/revc.mk).
SYNTH_TCL ?= flow/synth.tcl
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
PLACE_TCL ?= flow/place.tcl
CTS_TCL ?= flow/cts.tcl
GRT_TCL ?= flow/grt.tcl
ROUTE_TCL ?= flow/route.tcl
ECO_TCL ?= flow/eco.tcl
FINISH_TCL ?= flow/finish.tcl
# Scripts that a level's own stage scripts source, for the stage stamps
PLACE_EXTRA ?=
CTS_EXTRA ?=
LOGS := $(BUILD_DIR)/logs

.PHONY: all synth floorplan pdn place check-floorplan signoff-early image clean-flow FORCE
all: place check-floorplan image

# A stage reruns only when the content of its inputs changes: each stamp holds their sha1 and is
# rewritten only when that differs.
define stamp
$(BUILD_DIR)/$(1).sha1: $(2) FORCE
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(SYNTH_TCL) flow/abc.script $(DESIGN_JSON) $(RTL_FILES)))
$(eval $(call stamp,floorplan,$(BUILD_DIR)/synth.v $(FLOORPLAN_TCL) $(SETUP)))
$(eval $(call stamp,pdn,$(BUILD_DIR)/1_floorplan.odb $(PDN_TCL) $(SETUP)))
$(eval $(call stamp,place,$(BUILD_DIR)/2_pdn.odb $(PLACE_TCL) flow/spares.tcl flow/scan_stitch.tcl $(PLACE_EXTRA) $(SETUP)))

# Stages
synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha1
	$(YOSYS) -q -l $(LOGS)/synth.log -c $(SYNTH_TCL)
	@cat $(BUILD_DIR)/synth_report.txt

floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/floorplan.sha1
	$(OPENROAD) $(FLOORPLAN_TCL) > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)

pdn: $(BUILD_DIR)/2_pdn.odb
$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/pdn.sha1
	$(OPENROAD) $(PDN_TCL) > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.sha1
	$(OPENROAD) $(PLACE_TCL) > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@cat $(BUILD_DIR)/reports/place_summary.txt

# Checks and pictures of the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb
	PLACED_DB=$(or $(CHECKS_PLACED_DB),$(BUILD_DIR)/3_place.odb) $(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff_early

image: $(BUILD_DIR)/reports/place.png
$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/3_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE=$@ $(OPENROAD) scripts/layout_image.tcl > $(LOGS)/image.log 2>&1

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# Reference model, its cases and its self-test
.PHONY: model latency bench mutants ci
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --width 2048
	$(PYTHON) model/selftest.py
	$(PYTHON) model/selftest.py --corrupt > build/model_corrupt.log 2>&1; test $$? -eq 1
	$(PYTHON) model/stats.py
	$(PYTHON) model/stats.py --width 2048

# Block latency with internal probes
include tests/latency/latency.mk

# Four-state, scan shift and spare checks
include scripts/checks.mk

# Revision B sources, bench and mutants
include eco/revb.mk

# Revision C sources and flow
include revc/revc.mk

# The 160 MHz grade's sources and flow
include f160/f160.mk

# The wide-tile derivative's sources and flow
include wide/wide.mk

# Layer XOR of the two revisions below Metal1
include scripts/layer_xor.mk

# Release 1.0's databases and GDS files
include scripts/release_check.mk

# Hand-off views
include scripts/handoff.mk

# Proofs that the surviving mutants change no port
include tests/formal/formal.mk

# Proofs on revision C's RTL: its clock gates change no value of revision B, and its survivors change no port
include tests/formal/revc_gating.mk
include tests/formal/revc_formal.mk

# Bench and mutants through the sign-off command
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage --out build/signoff_bench

mutants:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_mutants

# Landing check: bench, coverage and mutants, revision B's bench, coverage, early sign-off and FIFO level
# simulation, revision C's bench, coverage and early sign-off, and the 160 MHz grade's and the wide derivative's
# bench, coverage and early sign-off, beside the flow through placement, then the early sign-off and the floorplan
# check on the placed database
ci:
	@mkdir -p build
	$(MAKE) mutants > build/ci_mutants.log 2>&1 & mutants_pid=$$!; \
	$(MAKE) revb-ci > build/ci_revb.log 2>&1 & revb_pid=$$!; \
	$(MAKE) revc-ci > build/ci_revc.log 2>&1 & revc_pid=$$!; \
	$(MAKE) f160-ci > build/ci_f160.log 2>&1 & f160_pid=$$!; \
	$(MAKE) wide-ci > build/ci_wide.log 2>&1 & wide_pid=$$!; \
	$(MAKE) place; place_status=$$?; \
	wait $$mutants_pid; mutants_status=$$?; \
	wait $$revb_pid; revb_status=$$?; \
	wait $$revc_pid; revc_status=$$?; \
	wait $$f160_pid; f160_status=$$?; \
	wait $$wide_pid; wide_status=$$?; \
	tail -12 build/ci_mutants.log; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|make)' build/ci_revb.log; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|make)' build/ci_revc.log; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|make)' build/ci_f160.log; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|make)' build/ci_wide.log; \
	test $$place_status -eq 0 -a $$mutants_status -eq 0 -a $$revb_status -eq 0 -a $$revc_status -eq 0 \
	  -a $$f160_status -eq 0 -a $$wide_status -eq 0
	$(MAKE) check-floorplan
	$(MAKE) signoff-early
	$(MAKE) latency
	$(MAKE) xcheck
	$(PYTHON) model/selftest.py

# Clock trees, routing, the post-route repair and the final views
.PHONY: cts grt route eco finish
$(eval $(call stamp,cts,$(BUILD_DIR)/3_place.odb $(CTS_TCL) $(CTS_EXTRA) $(SETUP)))
$(eval $(call stamp,grt,$(BUILD_DIR)/4_cts.odb $(GRT_TCL) $(SETUP)))
$(eval $(call stamp,route,$(BUILD_DIR)/5_1_grt.odb $(ROUTE_TCL) $(SETUP)))
$(eval $(call stamp,eco,$(BUILD_DIR)/5_route.odb $(ECO_TCL) flow/extract.tcl scripts/slack_correlation.tcl $(SETUP)))
$(eval $(call stamp,finish,$(BUILD_DIR)/5_2_eco.odb $(FINISH_TCL) flow/stream.tcl flow/stream.py $(SETUP)))

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.sha1
	$(OPENROAD) $(CTS_TCL) > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	@head -12 $(BUILD_DIR)/reports/cts_summary.txt

grt: $(BUILD_DIR)/5_1_grt.odb
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.sha1
	$(OPENROAD) $(GRT_TCL) > $(LOGS)/grt.log 2>&1 || (tail -20 $(LOGS)/grt.log; exit 1)
	@cat $(BUILD_DIR)/reports/grt_summary.txt

route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.sha1
	$(OPENROAD) $(ROUTE_TCL) > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	@grep -h 'Number of violations\|Total wire length' $(LOGS)/route.log | tail -2

# One round of repair on the parasitics extracted from the routed database, after the global route's worst
# endpoints are compared with the same endpoints extracted
eco: $(BUILD_DIR)/5_2_eco.odb
$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/eco.sha1
	EXTRACT_DB=5_route.odb EXTRACT_TAG=route $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_route.log 2>&1 \
	  || (tail -20 $(LOGS)/extract_route.log; exit 1)
	CORRELATION_DB=5_route.odb CORRELATION_SPEF=route_slow.spef $(OPENROAD) scripts/slack_correlation.tcl \
	  > $(LOGS)/correlation.log 2>&1 || (tail -20 $(LOGS)/correlation.log; exit 1)
	ECO_ROUND=1 ECO_FROM=5_route.odb ECO_TO=5_2_eco.odb ECO_PARASITICS=route \
	  $(OPENROAD) $(ECO_TCL) > $(LOGS)/eco_1.log 2>&1 || (tail -20 $(LOGS)/eco_1.log; exit 1)
	EXTRACT_DB=5_2_eco.odb EXTRACT_TAG=eco $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_eco.log 2>&1 \
	  || (tail -20 $(LOGS)/extract_eco.log; exit 1)
	@rm -f $(BUILD_DIR)/route_*.spef $(BUILD_DIR)/eco_*.spef
	@cat $(BUILD_DIR)/reports/eco_1_summary.txt $(BUILD_DIR)/reports/eco_timing.txt

finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds &: $(BUILD_DIR)/finish.sha1
	$(OPENROAD) $(FINISH_TCL) > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)
	@grep '^stream:' $(LOGS)/finish.log

# Sign-off of the three revisions, the 160 MHz grade and the wide derivative: revision A's flow, its own checks and
# the sign-off command in both modes, then revision B's ECO with its checks, layer XOR and sign-off, revision C's, the
# grade's and the derivative's flows, checks and sign-off, the checks that read each one's sign-off parasitics, power
# or final netlist, the formal proofs, the comparison with releases 1.0, 1.1 and 1.2, then the hand-off views of all
# five. Revision C's flow, which reads none of A's files, runs from the start beside revision A's flow (8 and 7
# threads) and writes its log to build/revc_layout.log. The grade's flow (7 threads, log build/f160_layout.log) and
# the derivative's (7 threads, log build/wide_layout.log) start when revision A's ends, about when revision C's
# ends, so that mostly two flows of 7 threads run at once beside revision B's single-threaded ECO and the sign-off
# commands. In release 1.3's first run the derivative's flow started only after revision B's ECO, 34 minutes after
# revision A's flow ended, and its chain of flow, checks, sign-off and netlist latency was the run's longest. The
# derivative's netlist latency simulation, which reads only its final netlist, runs beside its sign-off command.
# Revision A's sign-off runs beside revision B's ECO, which only reads A's final files, revision C's sign-off command
# beside revision B's checks, sign-off and the proofs, the grade's beside the release comparison, and the
# derivative's beside the grade's last checks. The own checks of C, the grade and then the derivative come
# after B's, since the checks share their folders. Every step runs even when an earlier one fails, and any failure
# fails the target. After the first step no sub-make may remake revision A's final files, nor revision B's, C's, the
# grade's or the derivative's once their flows have ended, so that a failed flow is not run again for each check.
.PHONY: signoff record
OWN_CHECKS := check-floorplan xcheck latency scan-check spare-check clock-check density-check
KEEP_FINAL := -o $(BUILD_DIR)/final.odb -o $(BUILD_DIR)/final.v -o $(BUILD_DIR)/final.gds
KEEP_REVB := -o $(REVB_DIR)/final.odb -o $(REVB_DIR)/final.v -o $(REVB_DIR)/final.gds
KEEP_REVC := -o $(REVC_DIR)/final.odb -o $(REVC_DIR)/final.v -o $(REVC_DIR)/final.gds REVC_FLOW=
KEEP_F160 := F160_FLOW=
KEEP_WIDE := WIDE_FLOW=
REVB_AFTER_SIGNOFF := sram-hold revb-latency revb-latency-netlist
signoff:
	@status=0; \
	mkdir -p build; \
	$(MAKE) --no-print-directory revc-layout > build/revc_layout.log 2>&1 & revc_flow=$$!; \
	$(MAKE) --no-print-directory finish || { echo "revision A's flow FAILED"; status=1; }; \
	$(MAKE) --no-print-directory f160-layout > build/f160_layout.log 2>&1 & f160_flow=$$!; \
	$(MAKE) --no-print-directory wide-layout > build/wide_layout.log 2>&1 & wide_flow=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(KEEP_FINAL) $$check \
	    CHECKS_PLACED_DB=$(BUILD_DIR)/final.odb CHECKS_FINAL_DB=$(BUILD_DIR)/final.odb \
	    || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN).toml --out build/signoff > build/signoff_a.log 2>&1 & signoff_a=$$!; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) revb-layout || { echo "revision B's ECO FAILED"; status=1; }; \
	wait $$revc_flow || { tail -20 build/revc_layout.log; echo "revision C's flow FAILED"; status=1; }; \
	wait $$signoff_a || status=1; \
	cat build/signoff_a.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) sram-hold HOLD_DB=$(BUILD_DIR)/final.odb HOLD_PARASITICS=build/signoff/parasitics \
	  || { echo "own check sram-hold FAILED"; status=1; }; \
	$(REVC_SIGNOFF) --out build/signoff_revc > build/signoff_revc.log 2>&1 & signoff_c=$$!; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) revb-signoff || { echo "revision B's sign-off FAILED"; status=1; }; \
	for check in $(REVB_AFTER_SIGNOFF); do \
	  $(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVB) $$check HOLD_DB=$(REVB_DIR)/final.odb \
	    HOLD_PARASITICS=build/signoff_revb/parasitics || { echo "own check $$check on revision B FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory release-formal || { echo "formal proofs FAILED"; status=1; }; \
	wait $$signoff_c || { echo "revision C's sign-off FAILED"; status=1; }; \
	cat build/signoff_revc.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVC) revc-checks || status=1; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVC) revc-after-signoff || status=1; \
	wait $$f160_flow || { tail -20 build/f160_layout.log; echo "the 160 MHz grade's flow FAILED"; status=1; }; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_F160) f160-checks || status=1; \
	$(F160_SIGNOFF) --out build/signoff_f160 > build/signoff_f160.log 2>&1 & signoff_f160=$$!; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVB) $(KEEP_REVC) release-check \
	  || { echo "release check FAILED"; status=1; }; \
	wait $$wide_flow || { tail -20 build/wide_layout.log; echo "the wide derivative's flow FAILED"; status=1; }; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_WIDE) wide-checks || status=1; \
	$(WIDE_SIGNOFF) --out build/signoff_wide > build/signoff_wide.log 2>&1 & signoff_wide=$$!; \
	$(MAKE) --no-print-directory $(KEEP_WIDE) wide-latency-netlist > build/wide_latency_netlist.log 2>&1 & wide_latency=$$!; \
	wait $$signoff_f160 || { echo "the 160 MHz grade's sign-off FAILED"; status=1; }; \
	cat build/signoff_f160.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_F160) f160-after-signoff || status=1; \
	wait $$signoff_wide || { echo "the wide derivative's sign-off FAILED"; status=1; }; \
	cat build/signoff_wide.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_WIDE) wide-after-signoff WIDE_AFTER_LATENCY=0 || status=1; \
	wait $$wide_latency || { tail -20 build/wide_latency_netlist.log; echo "own check latency on the wide derivative FAILED"; status=1; }; \
	tail -3 build/wide_latency_netlist.log; \
	$(MAKE) --no-print-directory $(KEEP_WIDE) handoff || { echo "hand-off FAILED"; status=1; }; \
	exit $$status

# The formal proofs of every level's surviving mutants and of revision C's clock gates
.PHONY: release-formal
release-formal:
	@status=0; \
	for proofs in formal revb-formal revc-gating-formal revc-formal wide-formal; do \
	  $(MAKE) --no-print-directory $$proofs > build/$$proofs.log 2>&1 || { echo "$$proofs FAILED"; status=1; }; \
	  tail -1 build/$$proofs.log; \
	done; \
	exit $$status

# A whole run that renews runs/signoff.csv
record: finish
	signoff run signoff/$(DESIGN).toml --record --out build/signoff
