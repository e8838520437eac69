# Own checks: four-state simulation, scan shift, spare budget, clock trees, window densities, the area account and SRAM-input hold

CHECKS_BUILD_DIR := $(or $(BUILD_DIR),build/halite_fcmp)
CHECKS_PLACED_DB ?= $(CHECKS_BUILD_DIR)/3_place.odb
CHECKS_SCAN_REPORT ?= $(CHECKS_BUILD_DIR)/reports/scan_chains.txt

.PHONY: xcheck scan-check spare-check clock-check density-check area-account sram-hold

xcheck:
	scripts/xcheck.sh

scan-check: $(CHECKS_PLACED_DB)
	PLACED_DB=$(CHECKS_PLACED_DB) SCAN_REPORT=$(CHECKS_SCAN_REPORT) scripts/scan_check.sh

spare-check: $(CHECKS_PLACED_DB)
	PLACED_DB=$(CHECKS_PLACED_DB) scripts/spare_check.sh

CHECKS_FINAL_DB ?= $(CHECKS_BUILD_DIR)/final.odb

clock-check: $(CHECKS_FINAL_DB)
	FINAL_DB=$(CHECKS_FINAL_DB) scripts/clock_check.sh

CHECKS_FINAL_GDS ?= $(CHECKS_BUILD_DIR)/final.gds

density-check: $(CHECKS_FINAL_GDS)
	FINAL_GDS=$(CHECKS_FINAL_GDS) scripts/density_check.sh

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
