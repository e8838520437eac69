# Sign-off of the wide derivative: its own checks, the sign-off command, the checks that read its sign-off, and the
# run that renews its rows of runs/signoff.csv

.PHONY: wide-layout wide-checks wide-signoff wide-after-signoff wide-record

# make signoff builds the derivative's layout once and then gives every later step WIDE_FLOW empty, so that a failed
# flow is not run again for each check
WIDE_FLOW ?= wide-finish

wide-layout: $(WIDE_FLOW)

# Own checks on the final database, and the four-state simulation and reset-window bench on its RTL
# They read the derivative's line-buffer names and settings from its environment. Revision A's placed database, a
# prerequisite of check-floorplan, is kept as it stands. The checks write into build/checks_wide and the derivative's
# folder, so that they can run beside another level's.
WIDE_CHECKS := check-floorplan scan-check spare-check clock-check density-check wide-xcheck wide-reset-window
WIDE_KEEP_BASE := $(REVB_KEEP_BASE) -o $(REVB_BASE)/3_place.odb

wide-checks: wide-layout
	@status=0; \
	for check in $(WIDE_CHECKS); do \
	  $(WIDE_ENV) $(MAKE) --no-print-directory $(WIDE_KEEP_BASE) $$check CHECKS_PLACED_DB=$(WIDE_DIR)/final.odb \
	    CHECKS_FINAL_DB=$(WIDE_DIR)/final.odb CHECKS_FINAL_GDS=$(WIDE_DIR)/final.gds \
	    CHECKS_SCAN_REPORT=$(WIDE_DIR)/reports/scan_chains.txt CHECKS_OUT=build/checks_wide \
	    || { echo "own check $$check on the wide derivative FAILED"; status=1; }; \
	done; \
	exit $$status

# Checks, then the sign-off command. Every step runs, and any failure fails the target.
wide-signoff: wide-layout
	@status=0; \
	$(MAKE) --no-print-directory wide-checks || status=1; \
	$(WIDE_SIGNOFF) --out build/signoff_wide || status=1; \
	exit $$status

# SRAM-input hold by pin class on the sign-off parasitics, the power account by class and tree level, and the block
# latency on the derivative's RTL and final netlist. Every step runs, and any failure fails the target. make signoff
# runs the latency beside the sign-off command and gives this target WIDE_AFTER_LATENCY=0.
WIDE_AFTER_LATENCY ?= 1
wide-after-signoff:
	@status=0; \
	$(WIDE_ENV) $(MAKE) --no-print-directory sram-hold HOLD_DB=$(WIDE_DIR)/final.odb \
	  HOLD_PARASITICS=build/signoff_wide/parasitics \
	  || { echo "own check sram-hold on the wide derivative FAILED"; status=1; }; \
	$(MAKE) --no-print-directory power-account POWER_DIR=build/signoff_wide POWER_OUT=build/power_account_wide \
	  || { echo "power account of the wide derivative FAILED"; status=1; }; \
	if [ "$(WIDE_AFTER_LATENCY)" = 1 ]; then \
	  $(MAKE) --no-print-directory wide-latency-netlist \
	    || { echo "own check latency on the wide derivative FAILED"; status=1; }; \
	fi; \
	exit $$status

# A whole sign-off run of the derivative that renews its rows of runs/signoff.csv
wide-record: wide-layout
	$(WIDE_SIGNOFF) --record --out build/signoff_wide
