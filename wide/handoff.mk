# Hand-off views of the wide derivative, listed beside revisions A and C

HANDOFF_WIDE_BUILD ?= $(WIDE_DIR)
HANDOFF_WIDE_DIR ?= $(HANDOFF_ROOT)/wide
HANDOFF_WIDE_A ?= $(HANDOFF_ROOT)/a
HANDOFF_WIDE_C ?= $(HANDOFF_ROOT)/c
HANDOFF_WIDE_LIMITS := signoff/halite_fcmp_wide.limits.toml

.PHONY: handoff-wide handoff-wide-listing handoff-wide-bad-input

# Views, abstract, extraction and listing
# The derivative has an outline of its own, so its abstract is read back against its own database only (in
# handoff-views), not compared with revision A's.
handoff-wide:
	@status=0; \
	$(WIDE_ENV) $(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_WIDE_BUILD) \
	  HANDOFF_DIR=$(HANDOFF_WIDE_DIR) || status=1; \
	$(call handoff_electrical,$(HANDOFF_WIDE_BUILD)/reports/handoff_timing.txt) || status=1; \
	$(MAKE) --no-print-directory handoff-wide-listing || status=1; \
	$(MAKE) --no-print-directory handoff-wide-bad-input || status=1; \
	if [ $$status -eq 0 ]; then echo "HANDOFF PASS $(HANDOFF_WIDE_DIR)"; \
	else echo "HANDOFF FAIL $(HANDOFF_WIDE_DIR)"; fi; \
	exit $$status

# Timing views beside revision A's and C's
# The wide module chip is a chip of its own, so no window is set and the insertion delays and port arcs are only
# listed. A missing view, clock pin, clock figure, port or arc fails.
HANDOFF_WIDE_LISTED ?= $(HANDOFF_WIDE_DIR)
HANDOFF_WIDE_NAME ?= wide

handoff-wide-listing:
	@mkdir -p $(HANDOFF_WIDE_LISTED)
	@$(PYTHON) scripts/handoff_dropin.py --design $(DESIGN) --reference $(HANDOFF_WIDE_A) --beside $(HANDOFF_WIDE_C) \
	  --candidate $(HANDOFF_WIDE_LISTED) --names A C $(HANDOFF_WIDE_NAME) --limits $(HANDOFF_WIDE_LIMITS) \
	  --window none --new-ports $(foreach port,$(HANDOFF_DROPIN_NEW_PORTS),'$(port)') \
	  --output $(HANDOFF_WIDE_LISTED) > $(HANDOFF_WIDE_LISTED)/listing.log 2>&1; status=$$?; \
	cat $(HANDOFF_WIDE_LISTED)/listing.log; \
	grep -q '^HANDOFF-LISTING' $(HANDOFF_WIDE_LISTED)/listing.log \
	  || echo "HANDOFF-LISTING FAIL: the listing did not finish"; \
	exit $$status

# Bad inputs
# Copies of the derivative's timing views with one fault each, on which the listing must fail on exactly the items
# named, as for the grade.
HANDOFF_WIDE_BAD_DIR ?= build/handoff_wide_bad_input

handoff-wide-bad-input:
	@rm -rf $(HANDOFF_WIDE_BAD_DIR)
	@status=0; \
	for fault in no_typ no_clock no_arcs; do \
	  views=$(HANDOFF_WIDE_BAD_DIR)/$$fault; \
	  mkdir -p $$views; \
	  cp $(HANDOFF_WIDE_DIR)/$(DESIGN)_func.sdc $(HANDOFF_CORNERS:%=$(HANDOFF_WIDE_DIR)/$(DESIGN)_%.lib) $$views/ \
	    || { echo "FAIL handoff-wide bad input: the derivative's views could not be copied"; status=1; break; }; \
	  case $$fault in \
	    no_typ) rm $$views/$(DESIGN)_typ.lib && expected="view/damaged/typ insertion/typ arcs/typ ";; \
	    no_clock) $(call handoff_f160_cut,clk_fab,pin,$$views/$(DESIGN)_slow.lib) \
	      && expected="corner/slow insertion/slow/clk_fab arcs/slow ";; \
	    no_arcs) $(call handoff_f160_cut,m_code_tvalid,timing,$$views/$(DESIGN)_fast.lib) && expected="arcs/fast ";; \
	  esac || { echo "FAIL handoff-wide bad input $$fault: the fault could not be made"; status=1; continue; }; \
	  $(MAKE) --no-print-directory handoff-wide-listing HANDOFF_WIDE_LISTED=$$views HANDOFF_WIDE_NAME=damaged \
	    > $$views/run.log 2>&1; \
	  result=$$?; \
	  failed=$$(grep '^FAIL' $$views/listing.log | cut -d' ' -f2 | tr '\n' ' '); \
	  if [ $$result -eq 0 ] || ! grep -q '^HANDOFF-LISTING FAIL' $$views/listing.log; then \
	    echo "FAIL handoff-wide bad input $$fault: the listing passed (exit $$result)"; status=1; \
	  elif [ "$$failed" != "$$expected" ]; then \
	    echo "FAIL handoff-wide bad input $$fault: failed on '$$failed', not on '$$expected'"; status=1; \
	  else \
	    echo "PASS handoff-wide bad input $$fault: the listing fails on $${failed% } and on nothing else"; \
	  fi; \
	done; \
	exit $$status
