# Hand-off views of the 160 MHz grade, listed beside revisions A and C

HANDOFF_F160_BUILD ?= $(F160_DIR)
HANDOFF_F160_DIR ?= $(HANDOFF_ROOT)/f160
HANDOFF_F160_A ?= $(HANDOFF_ROOT)/a
HANDOFF_F160_C ?= $(HANDOFF_ROOT)/c
HANDOFF_F160_LIMITS := signoff/halite_fcmp_f160.limits.toml

.PHONY: handoff-f160 handoff-f160-listing handoff-f160-bad-input

# Views, settings, abstract, extraction and listing
# The views are built with the grade's environment, so that its SDC, Liberty and extraction see clk_pix at 6.25 ns.
# The abstract must equal revision A's apart from antenna figures, as revision C's does.
handoff-f160:
	@status=0; \
	$(F160_ENV) $(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_F160_BUILD) \
	  HANDOFF_DIR=$(HANDOFF_F160_DIR) || status=1; \
	$(call handoff_f160_settings,$(HANDOFF_F160_DIR)) || status=1; \
	$(call handoff_same_abstract,$(HANDOFF_F160_A)/$(DESIGN).lef,$(HANDOFF_F160_DIR)/$(DESIGN).lef,the grade's) \
	  || status=1; \
	$(call handoff_electrical,$(HANDOFF_F160_BUILD)/reports/handoff_timing.txt) || status=1; \
	$(MAKE) --no-print-directory handoff-f160-listing || status=1; \
	$(MAKE) --no-print-directory handoff-f160-bad-input || status=1; \
	if [ $$status -eq 0 ]; then echo "HANDOFF PASS $(HANDOFF_F160_DIR)"; \
	else echo "HANDOFF FAIL $(HANDOFF_F160_DIR)"; fi; \
	exit $$status

# The grade's clock in its SDC
# write_sdc breaks a command over lines that end in a backslash. The functional SDC must create clk_pix at the
# grade's period, and each mode must bound both crossings at the grade's bound. The figures are compared with the
# grade's environment, so a view set written without it fails.
define handoff_f160_settings
settings_status=0; \
	for mode in func shift; do \
	  sdc=$(1)/$(DESIGN)_$$mode.sdc; \
	  if [ ! -s $$sdc ]; then echo "FAIL settings/$$mode $$sdc is missing or empty"; settings_status=1; continue; fi; \
	  $(F160_ENV) awk -v mode=$$mode ' \
	    { statement = statement $$0 } \
	    /\\$$/ { sub(/\\$$/, " ", statement); next } \
	    statement ~ /^create_clock -name clk_pix / { \
	      count = split(statement, word, " "); \
	      for (i = 1; i < count; i++) if (word[i] == "-period") period = word[i + 1] } \
	    statement ~ /^set_max_delay .*-from \[get_clocks .*-to \[get_clocks / { \
	      count = split(statement, word, " "); bounds = bounds " " word[count]; crossings++; \
	      if (word[count] + 0 != ENVIRON["CROSSING_BOUND_NS"] + 0) wrong++ } \
	    { statement = "" } \
	    END { \
	      ok = ENVIRON["CROSSING_BOUND_NS"] != "" && crossings == 2 && wrong == 0; \
	      if (mode == "func") ok = ok && period != "" && period + 0 == ENVIRON["PIX_PERIOD_NS"] + 0; \
	      printf "%s settings/%s clk_pix %s ns, %d crossings bounded at%s ns (grade: %s and %s ns) in %s\n", \
	        ok ? "PASS" : "FAIL", mode, period == "" ? "none" : period, crossings, bounds == "" ? " none" : bounds, \
	        ENVIRON["PIX_PERIOD_NS"], ENVIRON["CROSSING_BOUND_NS"], FILENAME; \
	      exit !ok }' $$sdc || settings_status=1; \
	done; \
	test $$settings_status -eq 0
endef

# Timing views of the grade beside revision A's and C's
# The chip re-closes its timing at 160 MHz, so no window is set and the moves are only listed. A missing view, clock
# pin, clock figure, port or arc fails, and arcs on revision B's new port may be missing from A's only, as in the
# drop-in check. The mean arrivals come from the reports of the build that each view set's SDC names, unless given.
HANDOFF_F160_LISTED ?= $(HANDOFF_F160_DIR)
HANDOFF_F160_NAME ?= f160
HANDOFF_F160_A_ARRIVALS ?=
HANDOFF_F160_C_ARRIVALS ?=
HANDOFF_F160_ARRIVALS ?=

handoff-f160-listing:
	@mkdir -p $(HANDOFF_F160_LISTED)
	@$(PYTHON) scripts/handoff_dropin.py --design $(DESIGN) --reference $(HANDOFF_F160_A) --beside $(HANDOFF_F160_C) \
	  --candidate $(HANDOFF_F160_LISTED) --names A C $(HANDOFF_F160_NAME) --limits $(HANDOFF_F160_LIMITS) \
	  --window none --new-ports $(foreach port,$(HANDOFF_DROPIN_NEW_PORTS),'$(port)') \
	  $(if $(HANDOFF_F160_A_ARRIVALS),--reference-arrivals $(HANDOFF_F160_A_ARRIVALS)) \
	  $(if $(HANDOFF_F160_C_ARRIVALS),--beside-arrivals $(HANDOFF_F160_C_ARRIVALS)) \
	  $(if $(HANDOFF_F160_ARRIVALS),--candidate-arrivals $(HANDOFF_F160_ARRIVALS)) \
	  --output $(HANDOFF_F160_LISTED) > $(HANDOFF_F160_LISTED)/listing.log 2>&1; status=$$?; \
	cat $(HANDOFF_F160_LISTED)/listing.log; \
	grep -q '^HANDOFF-LISTING' $(HANDOFF_F160_LISTED)/listing.log \
	  || echo "HANDOFF-LISTING FAIL: the listing did not finish"; \
	exit $$status

# Bad inputs
# Copies of the grade's timing views with one fault each, on which the listing must fail on exactly the items
# named: the typical Liberty removed, clk_fab's pin removed from the slow Liberty, and m_code_tvalid's arcs removed
# from the fast one. Revision A's SDC must fail the settings check, and the grade's abstract with clk_pix's pin
# moved by 0.48 um the comparison with A's.
HANDOFF_F160_BAD_DIR ?= build/handoff_f160_bad_input

# Cuts a pin's group, or only the pin's timing groups, out of a Liberty file
define handoff_f160_cut
awk -v pin=$(1) -v part=$(2) ' \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); skip = depth > 0; next } \
	  /^ *pin\(/ { inside = index($$0, "pin(\"" pin "\")") > 0 } \
	  inside && (part == "pin" ? /^ *pin\(/ : /^ *timing\(\)/) { \
	    depth = gsub(/\{/, "{") - gsub(/\}/, "}"); skip = depth > 0; cut++; next } \
	  { print } \
	  END { exit !cut }' $(3) > $(3).cut && mv $(3).cut $(3)
endef

handoff-f160-bad-input:
	@rm -rf $(HANDOFF_F160_BAD_DIR)
	@status=0; \
	for fault in no_typ no_clock no_arcs; do \
	  views=$(HANDOFF_F160_BAD_DIR)/$$fault; \
	  mkdir -p $$views; \
	  cp $(HANDOFF_F160_DIR)/$(DESIGN)_func.sdc $(HANDOFF_CORNERS:%=$(HANDOFF_F160_DIR)/$(DESIGN)_%.lib) $$views/ \
	    || { echo "FAIL handoff-f160 bad input: the grade's views could not be copied"; status=1; break; }; \
	  case $$fault in \
	    no_typ) rm $$views/$(DESIGN)_typ.lib && expected="view/damaged/typ insertion/typ arcs/typ ";; \
	    no_clock) $(call handoff_f160_cut,clk_fab,pin,$$views/$(DESIGN)_slow.lib) \
	      && expected="corner/slow insertion/slow/clk_fab arcs/slow ";; \
	    no_arcs) $(call handoff_f160_cut,m_code_tvalid,timing,$$views/$(DESIGN)_fast.lib) && expected="arcs/fast ";; \
	  esac || { echo "FAIL handoff-f160 bad input $$fault: the fault could not be made"; status=1; continue; }; \
	  $(MAKE) --no-print-directory handoff-f160-listing HANDOFF_F160_LISTED=$$views HANDOFF_F160_NAME=damaged \
	    > $$views/run.log 2>&1; \
	  result=$$?; \
	  failed=$$(grep '^FAIL' $$views/listing.log | cut -d' ' -f2 | tr '\n' ' '); \
	  if [ $$result -eq 0 ] || ! grep -q '^HANDOFF-LISTING FAIL' $$views/listing.log; then \
	    echo "FAIL handoff-f160 bad input $$fault: the listing passed (exit $$result)"; status=1; \
	  elif [ "$$failed" != "$$expected" ]; then \
	    echo "FAIL handoff-f160 bad input $$fault: failed on '$$failed', not on '$$expected'"; status=1; \
	  else \
	    echo "PASS handoff-f160 bad input $$fault: the listing fails on $${failed% } and on nothing else"; \
	  fi; \
	done; \
	\
	if ( $(call handoff_f160_settings,$(HANDOFF_F160_A)) ) > $(HANDOFF_F160_BAD_DIR)/settings.log 2>&1; then \
	  echo "FAIL handoff-f160 bad input: the settings check passed revision A's SDC"; status=1; \
	elif [ "$$(grep -c '^FAIL settings/' $(HANDOFF_F160_BAD_DIR)/settings.log)" -ne 2 ]; then \
	  echo "FAIL handoff-f160 bad input: the settings check did not fail both of revision A's SDC files"; status=1; \
	else \
	  echo "PASS handoff-f160 bad input: the settings check fails on revision A's SDC files:"; \
	  sed 's/^/  /' $(HANDOFF_F160_BAD_DIR)/settings.log; \
	fi; \
	\
	moved=$(HANDOFF_F160_BAD_DIR)/moved_pin.lef; \
	awk '/^  PIN / { pin = $$2 } \
	  pin == "clk_pix" && $$1 == "RECT" && !moved { x = $$2; sub(" " x " ", sprintf(" %.3f ", x + 0.48)); moved = 1 } \
	  { print } \
	  END { exit !moved }' $(HANDOFF_F160_DIR)/$(DESIGN).lef > $$moved \
	  || { echo "FAIL handoff-f160 bad input: clk_pix's pin was not found in the grade's abstract"; status=1; }; \
	if ( $(call handoff_same_abstract,$(HANDOFF_F160_A)/$(DESIGN).lef,$$moved,the damaged) ) \
	  > $(HANDOFF_F160_BAD_DIR)/abstract.log 2>&1; then \
	  echo "FAIL handoff-f160 bad input: the abstract with clk_pix's pin moved passed"; status=1; \
	else \
	  echo "PASS handoff-f160 bad input: the abstract with clk_pix's pin moved fails:" \
	    "$$(cat $(HANDOFF_F160_BAD_DIR)/abstract.log)"; \
	fi; \
	exit $$status
