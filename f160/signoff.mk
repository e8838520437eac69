# Sign-off of the 160 MHz grade: its own checks, the sign-off command, the checks that read its sign-off, and the
# run that renews its rows of runs/signoff.csv

.PHONY: f160-layout f160-checks f160-signoff f160-after-signoff f160-record

# make signoff builds the grade's layout once and then gives every later step F160_FLOW empty, so that a failed flow
# is not run again for each check
F160_FLOW ?= f160-finish

f160-layout: $(F160_FLOW)

# Own checks on the final database
# They read constraints/func.sdc and flow/setup.tcl, which take the grade's period and offset reserve from its
# environment. Revision A's placed database, a prerequisite of check-floorplan, is kept as it stands, so that it is
# never rebuilt at the grade's period. The checks write into build/checks_f160, so that they can run beside another
# level's.
F160_CHECKS := check-floorplan scan-check spare-check clock-check density-check
F160_KEEP_BASE := $(REVB_KEEP_BASE) -o $(REVB_BASE)/3_place.odb

f160-checks: f160-layout
	@status=0; \
	for check in $(F160_CHECKS); do \
	  $(F160_ENV) $(MAKE) --no-print-directory $(F160_KEEP_BASE) $$check CHECKS_PLACED_DB=$(F160_DIR)/final.odb \
	    CHECKS_FINAL_DB=$(F160_DIR)/final.odb CHECKS_FINAL_GDS=$(F160_DIR)/final.gds \
	    CHECKS_SCAN_REPORT=$(F160_DIR)/reports/scan_chains.txt CHECKS_OUT=build/checks_f160 \
	    || { echo "own check $$check on the 160 MHz grade FAILED"; status=1; }; \
	done; \
	exit $$status

# Checks, then the sign-off command. Every step runs, and any failure fails the target.
f160-signoff: f160-layout
	@status=0; \
	$(MAKE) --no-print-directory f160-checks || status=1; \
	$(F160_SIGNOFF) --out build/signoff_f160 || status=1; \
	exit $$status

# SRAM-input hold on the sign-off parasitics, the power account by class and tree level, and the block latency on the
# grade's RTL and final netlist. Every step runs, and any failure fails the target.
f160-after-signoff:
	@status=0; \
	$(F160_ENV) $(MAKE) --no-print-directory sram-hold HOLD_DB=$(F160_DIR)/final.odb \
	  HOLD_PARASITICS=build/signoff_f160/parasitics \
	  || { echo "own check sram-hold on the 160 MHz grade FAILED"; status=1; }; \
	$(MAKE) --no-print-directory power-account POWER_DIR=build/signoff_f160 POWER_OUT=build/power_account_f160 \
	  || { echo "power account of the 160 MHz grade FAILED"; status=1; }; \
	$(MAKE) --no-print-directory f160-latency-netlist \
	  || { echo "own check latency on the 160 MHz grade FAILED"; status=1; }; \
	exit $$status

# A whole sign-off run of the grade that renews its rows of runs/signoff.csv
f160-record: f160-layout
	$(F160_SIGNOFF) --record --out build/signoff_f160
