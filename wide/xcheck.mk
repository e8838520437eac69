# Four-state simulation of the wide derivative's RTL, and of its copy without the reset of code_output's queue_count

WIDE_XCHECK_DIR := $(WIDE_DIR)/xcheck

.PHONY: wide-xcheck
wide-xcheck: wide-rtl
	XCHECK_JSON=$(WIDE_JSON) XCHECK_DIR=$(WIDE_XCHECK_DIR) XCHECK_DEFINES=BEATS_PER_ROW=512 scripts/xcheck.sh
