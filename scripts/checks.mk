# Own checks: four-state simulation, scan shift, spare budget, clock trees, window densities, the area and power accounts and SRAM-input hold

CHECKS_BUILD_DIR := $(or $(BUILD_DIR),build/halite_fcmp)
CHECKS_PLACED_DB ?= $(CHECKS_BUILD_DIR)/3_place.odb
CHECKS_SCAN_REPORT ?= $(CHECKS_BUILD_DIR)/reports/scan_chains.txt
# Folder of the scan, spare, clock and density checks' files: each level's checks in make signoff have their own, so
# that they run beside each other
CHECKS_OUT ?= build/checks

.PHONY: xcheck scan-check spare-check clock-check density-check area-account sram-hold power-account tree-power

xcheck:
	scripts/xcheck.sh

scan-check: $(CHECKS_PLACED_DB)
	CHECKS_OUT=$(CHECKS_OUT) PLACED_DB=$(CHECKS_PLACED_DB) SCAN_REPORT=$(CHECKS_SCAN_REPORT) scripts/scan_check.sh

spare-check: $(CHECKS_PLACED_DB)
	CHECKS_OUT=$(CHECKS_OUT) PLACED_DB=$(CHECKS_PLACED_DB) scripts/spare_check.sh

CHECKS_FINAL_DB ?= $(CHECKS_BUILD_DIR)/final.odb

clock-check: $(CHECKS_FINAL_DB)
	CHECKS_OUT=$(CHECKS_OUT) FINAL_DB=$(CHECKS_FINAL_DB) scripts/clock_check.sh

CHECKS_FINAL_GDS ?= $(CHECKS_BUILD_DIR)/final.gds

density-check: $(CHECKS_FINAL_GDS)
	CHECKS_OUT=$(CHECKS_OUT) FINAL_GDS=$(CHECKS_FINAL_GDS) scripts/density_check.sh

# Growth of the standard-cell area from synthesis, by cause
area-account: $(CHECKS_FINAL_DB)
	AREA_DB=$(CHECKS_FINAL_DB) SYNTH_NETLIST=$(CHECKS_BUILD_DIR)/synth.v SYNTH_REPORT=$(CHECKS_BUILD_DIR)/synth_report.txt \
	  $(OPENROAD) scripts/area_account.tcl

# Hold at the SRAM inputs by pin class, on the sign-off command's parasitics of the same database. The
# second run asks for 0.5 ns, which every class of both revisions misses at the fast corner, so the check is
# seen to fail.
HOLD_DB ?= $(CHECKS_FINAL_DB)
HOLD_PARASITICS ?= build/signoff/parasitics
HOLD_DIR ?= $(dir $(HOLD_DB))reports
sram-hold:
	@mkdir -p $(HOLD_DIR)
	@HOLD_DB=$(HOLD_DB) HOLD_SPEF_SLOW=$(HOLD_PARASITICS)/slow_1p08V_125C.spef HOLD_SPEF_FAST=$(HOLD_PARASITICS)/fast_1p32V_m40C.spef \
	  HOLD_REPORT=$(HOLD_DIR)/sram_hold.txt $(OPENROAD) scripts/sram_hold.tcl > $(HOLD_DIR)/sram_hold.log 2>&1; status=$$?; \
	grep -E '^(corner|slow|fast|SRAM-HOLD)' $(HOLD_DIR)/sram_hold.log; \
	grep -q '^SRAM-HOLD PASS' $(HOLD_DIR)/sram_hold.log && test $$status -eq 0 || exit 1
	@HOLD_MARGIN=0.5 HOLD_DB=$(HOLD_DB) HOLD_SPEF_SLOW=$(HOLD_PARASITICS)/slow_1p08V_125C.spef \
	  HOLD_SPEF_FAST=$(HOLD_PARASITICS)/fast_1p32V_m40C.spef HOLD_REPORT=$(HOLD_DIR)/sram_hold_margin.txt \
	  $(OPENROAD) scripts/sram_hold.tcl > $(HOLD_DIR)/sram_hold_margin.log 2>&1 \
	  && { echo "FAIL sram-hold passed with a margin of 0.5 ns"; exit 1; }; \
	grep -q '^SRAM-HOLD FAIL: below 0.500' $(HOLD_DIR)/sram_hold_margin.log \
	  && echo "damaged, margin of 0.5 ns: $$(grep -o '^SRAM-HOLD FAIL: below 0.500 ns: [^;]*' $(HOLD_DIR)/sram_hold_margin.log)" \
	  || { echo "FAIL sram-hold did not report the 0.5 ns margin as missed"; exit 1; }

# Power by class and clock-tree level, from the sign-off command's per-instance power and activity of the
# same database. The second run reads a copy of the power table cut off in mid-line, which must fail.
POWER_DIR ?= build/signoff
POWER_DB ?= $(POWER_DIR)/layout/final.odb
POWER_OUT ?= build/power_account
POWER_TABLE := $(POWER_DIR)/power/instances.tsv
POWER_ACTIVITY := $(POWER_DIR)/activity/activity.tcl
power-account:
	@for input in $(POWER_DB) $(POWER_TABLE) $(POWER_ACTIVITY); do \
	  test -s $$input || { echo "POWER-ACCOUNT FAIL missing input $$input"; exit 1; }; \
	done
	@mkdir -p $(POWER_OUT)/damaged
	@POWER_DB=$(POWER_DB) POWER_CLASSES=$(POWER_OUT)/classes.tsv $(OPENROAD) scripts/power_account.tcl \
	  > $(POWER_OUT)/classes.log 2>&1; status=$$?; \
	grep '^POWER-CLASSES' $(POWER_OUT)/classes.log; \
	grep -q '^POWER-CLASSES PASS' $(POWER_OUT)/classes.log && test $$status -eq 0 || exit 1
	$(PYTHON) scripts/power_account.py --power $(POWER_TABLE) --classes $(POWER_OUT)/classes.tsv \
	  --activity $(POWER_ACTIVITY) --out $(POWER_OUT)
	@head -c $$(( $$(stat -c %s $(POWER_TABLE)) / 2 )) $(POWER_TABLE) > $(POWER_OUT)/damaged/instances.tsv
	@$(PYTHON) scripts/power_account.py --power $(POWER_OUT)/damaged/instances.tsv --classes $(POWER_OUT)/classes.tsv \
	  --activity $(POWER_ACTIVITY) --out $(POWER_OUT)/damaged > $(POWER_OUT)/damaged/account.log 2>&1 \
	  && { echo "FAIL power-account passed on a power table cut short"; exit 1; }; \
	grep -q '^POWER-ACCOUNT FAIL' $(POWER_OUT)/damaged/account.log \
	  && echo "damaged, power table cut short: $$(grep '^POWER-ACCOUNT FAIL' $(POWER_OUT)/damaged/account.log)" \
	  || { echo "FAIL power-account did not report the damaged power table"; exit 1; }

# Clock-tree power of a placed or clock-tree database on the workload activity of a sign-off run, which
# must be named (TREE_POWER_ACTIVITY=<sign-off folder>/activity/activity.tcl). TREE_POWER_SPEF, if set,
# replaces the placement estimate. TREE_POWER_DUTIES lists enable duties of gates that the activity lacks.
# The second run reads a copy of the activity cut off in mid-line, which must fail.
TREE_POWER_DB ?= $(CHECKS_BUILD_DIR)/4_cts.odb
TREE_POWER_OUT ?= build/tree_power
TREE_POWER_SPEF ?=
TREE_POWER_DUTIES ?=
tree-power:
	@test -n "$(TREE_POWER_ACTIVITY)" || { echo "TREE-POWER FAIL TREE_POWER_ACTIVITY is not set"; exit 1; }
	@for input in $(TREE_POWER_DB) $(TREE_POWER_ACTIVITY) $(TREE_POWER_SPEF); do \
	  test -s $$input || { echo "TREE-POWER FAIL missing input $$input"; exit 1; }; \
	done
	@mkdir -p $(TREE_POWER_OUT)/damaged
	@TREE_POWER_DB=$(TREE_POWER_DB) TREE_POWER_ACTIVITY=$(TREE_POWER_ACTIVITY) TREE_POWER_SPEF=$(TREE_POWER_SPEF) \
	  TREE_POWER_DUTIES=$(TREE_POWER_DUTIES) TREE_POWER_OUT=$(TREE_POWER_OUT) $(OPENROAD) scripts/tree_power.tcl > $(TREE_POWER_OUT)/tree_power.log 2>&1; \
	status=$$?; sed -n '/^Power by class/,$$p' $(TREE_POWER_OUT)/tree_power.log; \
	grep -q '^TREE-POWER PASS' $(TREE_POWER_OUT)/tree_power.log && test $$status -eq 0 || \
	  { grep '^TREE-POWER FAIL' $(TREE_POWER_OUT)/tree_power.log || tail -5 $(TREE_POWER_OUT)/tree_power.log; exit 1; }
	@head -c $$(( $$(stat -c %s $(TREE_POWER_ACTIVITY)) / 2 )) $(TREE_POWER_ACTIVITY) > $(TREE_POWER_OUT)/damaged/activity.tcl
	@TREE_POWER_DB=$(TREE_POWER_DB) TREE_POWER_ACTIVITY=$(TREE_POWER_OUT)/damaged/activity.tcl \
	  TREE_POWER_OUT=$(TREE_POWER_OUT)/damaged $(OPENROAD) scripts/tree_power.tcl > $(TREE_POWER_OUT)/damaged/tree_power.log 2>&1 \
	  && { echo "FAIL tree-power passed on an activity file cut short"; exit 1; }; \
	grep -q '^TREE-POWER FAIL' $(TREE_POWER_OUT)/damaged/tree_power.log \
	  && echo "damaged, activity cut short: $$(grep '^TREE-POWER FAIL' $(TREE_POWER_OUT)/damaged/tree_power.log)" \
	  || { echo "FAIL tree-power did not report the damaged activity file"; exit 1; }
