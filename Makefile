DESIGN := halite_fcmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# The repair after routing splits any net whose fanout, antenna diodes counted, misses the cells' limit of 8 (run
# w03's hand-off extraction), and routes again the nets at any marker that the kit's deck finds on Metal1 to Metal5
# and their vias (run w03's Metal2 space), in every level
export ECO_FANOUT_SPLIT := 1
export ECO_METAL_CHECK := 1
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

.PHONY: all synth floorplan pdn place check-floorplan check-floorplan-bad-input signoff-early image clean-flow FORCE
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

# The check on a bad input: the placed database with the merger's cells moved into the north-west arm
# (scripts/damage_floorplan.tcl). It must fail, and on its east_crossing item.
FLOORPLAN_BAD_DIR := build/check_floorplan_bad_input
check-floorplan-bad-input: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@PLACED_DB=$(or $(CHECKS_PLACED_DB),$(BUILD_DIR)/3_place.odb) DAMAGED_DB=$(FLOORPLAN_BAD_DIR)/damaged.odb \
	  $(OPENROAD) scripts/damage_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/damage.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_BAD_DIR)/damage.log; echo "FAIL check-floorplan-bad-input: the bad input was not made"; exit 1; }
	@grep '^damage:' $(FLOORPLAN_BAD_DIR)/damage.log
	@if PLACED_DB=$(FLOORPLAN_BAD_DIR)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/check.log 2>&1; then \
	  echo "FAIL check-floorplan-bad-input: the check passed the merger moved into the arm"; exit 1; fi
	@grep -q '^FAIL east_crossing' $(FLOORPLAN_BAD_DIR)/check.log \
	  || { tail -5 $(FLOORPLAN_BAD_DIR)/check.log; echo "FAIL check-floorplan-bad-input: east_crossing did not fail"; exit 1; }
	@echo "damaged, merger in the arm: $$(grep '^FAIL east_crossing' $(FLOORPLAN_BAD_DIR)/check.log)"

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

# Clock-level model of the merger's intake rules, and the same with the 160-bit window, which must fail
.PHONY: intake-model
intake-model:
	@mkdir -p build
	$(PYTHON) model/intake_model.py
	$(PYTHON) model/intake_model.py --window 160 --random 0 > build/intake_model_bad.log 2>&1; \
	  status=$$?; tail -2 build/intake_model_bad.log; test $$status -eq 1

# Block latency with internal probes
include tests/latency/latency.mk
include tests/throughput/throughput.mk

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
	$(MAKE) check-floorplan-bad-input
	$(MAKE) signoff-early
	$(MAKE) latency
	$(MAKE) throughput
	$(MAKE) throughput-bad-input
	$(MAKE) throughput-drain-bad-input
	$(MAKE) intake-model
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

# Sign-off of the three revisions, the 160 MHz grade and the wide derivative: each level's flow, own checks, sign-off
# command, the checks that read its sign-off parasitics, power or final netlist and its hand-off views, then the
# formal proofs and the hand-off checks across all five. The released databases are built by their releases'
# commits, and make release-check compares such a build with them.
#
# The work runs in five lanes, each a chain of steps of one level that writes its own log, build/signoff_lane_*.log,
# printed when the lane ends:
# - from the start: revision A's flow (8 threads, in the foreground), revision C's flow (7 threads, log
#   build/revc_layout.log), the derivative's lane, whose flow (7 threads, log build/wide_layout.log) reads none of A's
#   files, and the grade's lane, whose flow (7 threads, log build/f160_layout.log) reads none either, and whose checks
#   and sign-off, which reads A's final files as the frozen start, wait until A's flow has ended;
# - when revision A's flow ends: revision A's lane (own checks, sign-off, SRAM hold, views, then the formal proofs)
#   and revision B's lane (ECO on A's final database, sign-off, checks after it, views);
# - when revision C's flow has ended too: revision C's lane (sign-off, which reads A's final files as the frozen start,
#   checks, checks after it, views).
# So about 29 flow threads run on 15 cores in the first hour and a half or so, and after that the ECO and the sign-off
# commands, of which at most two run at once (SIGNOFF_SLOTS). Each level's own checks write into a folder of their own
# (CHECKS_OUT).
#
# Every step runs even when an earlier one fails, and any failure fails the target. After the first step no sub-make
# may remake revision A's final files, nor revision B's, C's, the grade's or the derivative's once their flows have
# ended, so that a failed flow is not run again for each check.
define signoff_lane_a
status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(KEEP_FINAL) $$check \
	    CHECKS_PLACED_DB=$(BUILD_DIR)/final.odb CHECKS_FINAL_DB=$(BUILD_DIR)/final.odb \
	    || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	$(SIGNOFF_SLOTS) signoff run signoff/$(DESIGN).toml $(LANE_RECORD) --out build/signoff > build/signoff_a.log 2>&1 || status=1; \
	cat build/signoff_a.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) sram-hold HOLD_DB=$(BUILD_DIR)/final.odb HOLD_PARASITICS=build/signoff/parasitics \
	  || { echo "own check sram-hold FAILED"; status=1; }; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_A_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/a \
	  || { echo "revision A's hand-off views FAILED"; status=1; }; \
	$(MAKE) --no-print-directory release-formal || { echo "formal proofs FAILED"; status=1; }; \
	exit $$status
endef

define signoff_lane_b
status=0; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) revb-layout || { echo "revision B's ECO FAILED"; status=1; }; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) revb-signoff SIGNOFF_SLOT='$(SIGNOFF_SLOTS)' SIGNOFF_RECORD=$(LANE_RECORD) \
	  || { echo "revision B's sign-off FAILED"; status=1; }; \
	for check in $(REVB_AFTER_SIGNOFF); do \
	  $(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVB) $$check HOLD_DB=$(REVB_DIR)/final.odb \
	    HOLD_PARASITICS=build/signoff_revb/parasitics || { echo "own check $$check on revision B FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_B_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/b \
	  || { echo "revision B's hand-off views FAILED"; status=1; }; \
	exit $$status
endef

define signoff_lane_c
status=0; \
	$(SIGNOFF_SLOTS) $(REVC_SIGNOFF) $(LANE_RECORD) --out build/signoff_revc > build/signoff_revc.log 2>&1 \
	  || { echo "revision C's sign-off FAILED"; status=1; }; \
	cat build/signoff_revc.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVC) revc-checks || status=1; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_REVC) revc-after-signoff || status=1; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_C_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/c \
	  || { echo "revision C's hand-off views FAILED"; status=1; }; \
	exit $$status
endef

define signoff_lane_f160
status=0; \
	$(MAKE) --no-print-directory f160-layout > build/f160_layout.log 2>&1 \
	  || { tail -20 build/f160_layout.log; echo "the 160 MHz grade's flow FAILED"; status=1; }; \
	while [ ! -e $(SIGNOFF_A_FLOW_ENDED) ]; do sleep 30; done; \
	$(F160_ENV) $(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_F160_BUILD) HANDOFF_DIR=$(HANDOFF_F160_DIR) \
	  > build/f160_handoff_views.log 2>&1 & views_f160=$$!; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_F160) f160-checks || status=1; \
	$(SIGNOFF_SLOTS) $(F160_SIGNOFF) $(LANE_RECORD) --out build/signoff_f160 > build/signoff_f160.log 2>&1 \
	  || { echo "the 160 MHz grade's sign-off FAILED"; status=1; }; \
	cat build/signoff_f160.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_F160) f160-after-signoff || status=1; \
	wait $$views_f160 || { tail -20 build/f160_handoff_views.log; echo "the 160 MHz grade's hand-off views FAILED"; status=1; }; \
	exit $$status
endef

define signoff_lane_wide
status=0; \
	$(MAKE) --no-print-directory wide-layout > build/wide_layout.log 2>&1 \
	  || { tail -20 build/wide_layout.log; echo "the wide derivative's flow FAILED"; status=1; }; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_WIDE) wide-checks || status=1; \
	$(MAKE) --no-print-directory $(KEEP_WIDE) wide-latency-netlist > build/wide_latency_netlist.log 2>&1 & wide_latency=$$!; \
	$(WIDE_ENV) $(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_WIDE_BUILD) HANDOFF_DIR=$(HANDOFF_WIDE_DIR) \
	  > build/wide_handoff_views.log 2>&1 & views_wide=$$!; \
	$(SIGNOFF_SLOTS) $(WIDE_SIGNOFF) $(LANE_RECORD) --out build/signoff_wide > build/signoff_wide.log 2>&1 \
	  || { echo "the wide derivative's sign-off FAILED"; status=1; }; \
	cat build/signoff_wide.log; \
	$(MAKE) --no-print-directory $(KEEP_FINAL) $(KEEP_WIDE) wide-after-signoff WIDE_AFTER_LATENCY=0 || status=1; \
	wait $$wide_latency || { tail -20 build/wide_latency_netlist.log; echo "own check latency on the wide derivative FAILED"; status=1; }; \
	tail -3 build/wide_latency_netlist.log; \
	wait $$views_wide || { tail -20 build/wide_handoff_views.log; echo "the wide derivative's hand-off views FAILED"; status=1; }; \
	exit $$status
endef

.PHONY: signoff signoff-a-b record
OWN_CHECKS := check-floorplan xcheck latency scan-check spare-check clock-check density-check
KEEP_FINAL := -o $(BUILD_DIR)/final.odb -o $(BUILD_DIR)/final.v -o $(BUILD_DIR)/final.gds
KEEP_REVB := -o $(REVB_DIR)/final.odb -o $(REVB_DIR)/final.v -o $(REVB_DIR)/final.gds
KEEP_REVC := -o $(REVC_DIR)/final.odb -o $(REVC_DIR)/final.v -o $(REVC_DIR)/final.gds REVC_FLOW=
KEEP_F160 := F160_FLOW=
KEEP_WIDE := WIDE_FLOW=
REVB_AFTER_SIGNOFF := sram-hold revb-latency revb-latency-netlist
# At most two sign-off commands at once: in run a22 three of them (about 7 GB each, and their deck's processes another
# 6 GB or so) beside one flow left 2 GB of the 47 GB free
SIGNOFF_SLOTS := scripts/slot.sh build/signoff_slots 2
# Each sign-off writes its level's figures into runs/signoff.csv, which a layout that moves them needs
LANE_RECORD := --record
# Written when revision A's flow has ended, whether it passed or not: the grade's sign-off reads A's final files
SIGNOFF_A_FLOW_ENDED := build/signoff_a_flow_ended

# One lane in the background, its output in its own log
signoff_lane = ( $(signoff_lane_$(1)) ) > build/signoff_lane_$(1).log 2>&1 & lane_$(1)=$$!
# Wait for a lane, print its log with its times, and mark the run failed if it failed
signoff_wait = wait $$lane_$(1); lane_status=$$?; \
	echo "==== lane $(1), ended $$(date -u -r build/signoff_lane_$(1).log '+%F %T')"; cat build/signoff_lane_$(1).log; \
	[ $$lane_status -eq 0 ] || { echo "lane $(1) FAILED"; status=1; }

# Revision A's flow and the lanes of A and B alone, for a run whose other lanes have ended or go on beside it:
# the same steps and sign-off slots as in make signoff, without the closing hand-off check
signoff-a-b:
	@status=0; \
	mkdir -p build; \
	echo "==== A and B started $$(date -u '+%F %T')"; \
	$(MAKE) --no-print-directory finish || { echo "revision A's flow FAILED"; status=1; }; \
	echo "==== revision A's flow ended $$(date -u '+%F %T')"; \
	date -u '+%F %T' > $(SIGNOFF_A_FLOW_ENDED); \
	$(call signoff_lane,a); \
	$(call signoff_lane,b); \
	$(call signoff_wait,a); \
	$(call signoff_wait,b); \
	echo "==== A and B ended $$(date -u '+%F %T')"; \
	exit $$status

signoff:
	@status=0; \
	mkdir -p build; \
	rm -f $(SIGNOFF_A_FLOW_ENDED); \
	echo "==== started $$(date -u '+%F %T')"; \
	$(MAKE) --no-print-directory revc-layout > build/revc_layout.log 2>&1 & revc_flow=$$!; \
	$(call signoff_lane,wide); \
	$(call signoff_lane,f160); \
	$(MAKE) --no-print-directory finish || { echo "revision A's flow FAILED"; status=1; }; \
	echo "==== revision A's flow ended $$(date -u '+%F %T')"; \
	date -u '+%F %T' > $(SIGNOFF_A_FLOW_ENDED); \
	$(call signoff_lane,a); \
	$(call signoff_lane,b); \
	wait $$revc_flow || { tail -20 build/revc_layout.log; echo "revision C's flow FAILED"; status=1; }; \
	echo "==== revision C's flow ended $$(date -u -r build/revc_layout.log '+%F %T')"; \
	$(call signoff_lane,c); \
	$(call signoff_wait,a); \
	$(call signoff_wait,b); \
	$(call signoff_wait,c); \
	$(call signoff_wait,f160); \
	$(call signoff_wait,wide); \
	echo "==== hand-off checks started $$(date -u '+%F %T')"; \
	$(MAKE) --no-print-directory $(KEEP_WIDE) handoff || { echo "hand-off FAILED"; status=1; }; \
	echo "==== ended $$(date -u '+%F %T')"; \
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
