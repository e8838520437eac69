# Block latency of the wide derivative through revision B's latency targets, with the wide bench

WIDE_LATENCY_DIR := $(WIDE_DIR)/latency
WIDE_LATENCY_NETLIST_DIR := $(WIDE_DIR)/latency_netlist
WIDE_LATENCY_JOBS ?= 3
WIDE_LATENCY_OPTIONS := REVB_LATENCY_BENCH=tests/latency/latency_wide_tb.sv REVB_LATENCY_TOP=latency_wide_tb \
  REVB_LATENCY_JOBS=$(WIDE_LATENCY_JOBS)

# revb.mk sets NETLIST to revision B's final netlist, so only a NETLIST given to make replaces the derivative's
WIDE_LATENCY_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(WIDE_DIR)/final.v)

.PHONY: wide-latency wide-latency-netlist wide-latency-bad-input
wide-latency: wide-rtl
	$(MAKE) --no-print-directory revb-latency REVB_LATENCY_JSON=$(WIDE_JSON) REVB_LATENCY_DIR=$(WIDE_LATENCY_DIR) \
	  $(WIDE_LATENCY_OPTIONS)
	@grep -E '^[a-z0-9_]+ steps: ' $(WIDE_LATENCY_DIR)/latency.log

wide-latency-netlist: wide-rtl
	$(MAKE) --no-print-directory revb-latency-netlist REVB_LATENCY_JSON=$(WIDE_JSON) \
	  REVB_LATENCY_DIR=$(WIDE_LATENCY_DIR) REVB_LATENCY_NETLIST_DIR=$(WIDE_LATENCY_NETLIST_DIR) \
	  NETLIST=$(WIDE_LATENCY_NETLIST) $(WIDE_LATENCY_OPTIONS)

# Bad input of the window check: a copy of the derivative's RTL whose window is written a clock after block_done,
# with the same stream a clock later. The grade's patch for it stops on the derivative's row end in its context, so
# the derivative has its own. The target passes only when the simulation ran to its own end, its last verdict is
# LATENCY FAIL and the window check is among the failures. A missing file, a build error, the watchdog or a run
# past the time-out fails the target.
WIDE_LATENCY_BAD_DIR := $(WIDE_DIR)/latency_bad_input
WIDE_LATENCY_BAD_PATCH := tests/latency/window_write_late_wide.patch

wide-latency-bad-input: wide-rtl $(WIDE_LATENCY_BAD_PATCH)
	@rm -rf $(WIDE_LATENCY_BAD_DIR)/rtl $(WIDE_LATENCY_BAD_DIR)/halite_fcmp.json $(WIDE_LATENCY_BAD_DIR)/*.log
	@mkdir -p $(WIDE_LATENCY_BAD_DIR)/rtl
	$(PYTHON) scripts/patched_design.py copy $(WIDE_JSON) $(WIDE_LATENCY_BAD_DIR)
	$(REVB_PATCH) --forward -d $(WIDE_LATENCY_BAD_DIR) < $(WIDE_LATENCY_BAD_PATCH)
	@log=$(WIDE_LATENCY_BAD_DIR)/latency.log; \
	$(MAKE) --no-print-directory revb-latency REVB_LATENCY_JSON=$(WIDE_LATENCY_BAD_DIR)/halite_fcmp.json \
	  REVB_LATENCY_DIR=$(WIDE_LATENCY_BAD_DIR) $(WIDE_LATENCY_OPTIONS) > $(WIDE_LATENCY_BAD_DIR)/make.log 2>&1; \
	status=$$?; \
	verdict=$$(grep '^LATENCY' $$log 2>/dev/null | tail -1); \
	if [ $$status -ne 0 ] && echo "$$verdict" | grep -qE '^LATENCY FAIL with [0-9]+ failures$$' \
	  && grep -q "^LATENCY FAIL .*window was not written in the clock of its block_done" $$log \
	  && ! grep -q '^LATENCY PASS\|^LATENCY FAIL watchdog' $$log; then \
	  grep '^LATENCY FAIL' $$log; \
	  echo "wide-latency-bad-input: the bench fails the late window write"; \
	else \
	  tail -5 $(WIDE_LATENCY_BAD_DIR)/make.log; \
	  echo "wide-latency-bad-input: the bench missed the late window write (make status $$status," \
	    "last verdict: $${verdict:-none})"; \
	  exit 1; \
	fi
