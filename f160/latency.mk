# Block latency of the 160 MHz grade through revision B's latency targets, at the grade's clk_pix period

F160_LATENCY_DIR := $(F160_DIR)/latency
F160_LATENCY_NETLIST_DIR := $(F160_DIR)/latency_netlist
F160_LATENCY_PLUSARGS := +period_ns=$(F160_PERIOD_NS)

# revb.mk sets NETLIST to revision B's final netlist, so only a NETLIST given to make replaces the grade's
F160_LATENCY_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(F160_DIR)/final.v)

.PHONY: f160-latency f160-latency-netlist f160-latency-bad-input
f160-latency: f160-rtl
	$(MAKE) --no-print-directory revb-latency REVB_LATENCY_JSON=$(F160_JSON) REVB_LATENCY_DIR=$(F160_LATENCY_DIR) \
	  REVB_LATENCY_PLUSARGS=$(F160_LATENCY_PLUSARGS)

f160-latency-netlist: f160-rtl
	$(MAKE) --no-print-directory revb-latency-netlist REVB_LATENCY_JSON=$(F160_JSON) \
	  REVB_LATENCY_DIR=$(F160_LATENCY_DIR) REVB_LATENCY_NETLIST_DIR=$(F160_LATENCY_NETLIST_DIR) \
	  NETLIST=$(F160_LATENCY_NETLIST) REVB_LATENCY_PLUSARGS=$(F160_LATENCY_PLUSARGS)

# Bad input of the window check: a copy of the grade's RTL whose window is written a clock after block_done, with
# the same stream a clock later. The target passes only when the simulation ran to its own end, its last verdict is
# LATENCY FAIL and the window check is among the failures. A missing file, a build error, the watchdog or a run
# past the time-out fails the target.
F160_LATENCY_BAD_DIR := $(F160_DIR)/latency_bad_input
F160_LATENCY_BAD_PATCH := tests/latency/window_write_late.patch

f160-latency-bad-input: f160-rtl $(F160_LATENCY_BAD_PATCH)
	@rm -rf $(F160_LATENCY_BAD_DIR)/rtl $(F160_LATENCY_BAD_DIR)/halite_fcmp.json $(F160_LATENCY_BAD_DIR)/*.log
	@mkdir -p $(F160_LATENCY_BAD_DIR)/rtl
	$(PYTHON) scripts/patched_design.py copy $(F160_JSON) $(F160_LATENCY_BAD_DIR)
	$(REVB_PATCH) --forward -d $(F160_LATENCY_BAD_DIR) < $(F160_LATENCY_BAD_PATCH)
	@log=$(F160_LATENCY_BAD_DIR)/latency.log; \
	$(MAKE) --no-print-directory revb-latency REVB_LATENCY_JSON=$(F160_LATENCY_BAD_DIR)/halite_fcmp.json \
	  REVB_LATENCY_DIR=$(F160_LATENCY_BAD_DIR) REVB_LATENCY_PLUSARGS=$(F160_LATENCY_PLUSARGS) \
	  > $(F160_LATENCY_BAD_DIR)/make.log 2>&1; \
	status=$$?; \
	verdict=$$(grep '^LATENCY' $$log 2>/dev/null | tail -1); \
	if [ $$status -ne 0 ] && echo "$$verdict" | grep -qE '^LATENCY FAIL with [0-9]+ failures$$' \
	  && grep -q "^LATENCY FAIL .*window was not written in the clock of its block_done" $$log \
	  && ! grep -q '^LATENCY PASS\|^LATENCY FAIL watchdog' $$log; then \
	  grep '^LATENCY FAIL' $$log; \
	  echo "f160-latency-bad-input: the bench fails the late window write"; \
	else \
	  tail -5 $(F160_LATENCY_BAD_DIR)/make.log; \
	  echo "f160-latency-bad-input: the bench missed the late window write (make status $$status," \
	    "last verdict: $${verdict:-none})"; \
	  exit 1; \
	fi
