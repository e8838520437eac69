# Own checks: four-state simulation, scan shift and spare budget

CHECKS_BUILD_DIR := $(or $(BUILD_DIR),build/halite_fcmp)
CHECKS_PLACED_DB ?= $(CHECKS_BUILD_DIR)/3_place.odb
CHECKS_SCAN_REPORT ?= $(CHECKS_BUILD_DIR)/reports/scan_chains.txt

.PHONY: xcheck scan-check spare-check

xcheck:
	scripts/xcheck.sh

scan-check: $(CHECKS_PLACED_DB)
	PLACED_DB=$(CHECKS_PLACED_DB) SCAN_REPORT=$(CHECKS_SCAN_REPORT) scripts/scan_check.sh

spare-check: $(CHECKS_PLACED_DB)
	PLACED_DB=$(CHECKS_PLACED_DB) scripts/spare_check.sh
