# Hand-off views of the three revisions, the 160 MHz grade and the wide derivative: GDS, LEF, Liberty, netlist, SPEF
# and SDC

HANDOFF_ROOT ?= build/handoff
HANDOFF_A_BUILD ?= $(BUILD_DIR)
HANDOFF_B_BUILD ?= $(or $(REVB_DIR),build/revb)
HANDOFF_C_BUILD ?= $(or $(REVC_DIR),build/revc)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) \
  $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef) $(HANDOFF_MODES:%=$(DESIGN)_%.sdc)
STA ?= sta -no_init -exit

.PHONY: handoff handoff-check handoff-views handoff-views-check

# All three revisions, the grade and the derivative
# Each revision's final files are taken as they stand, whichever rules built them. Revision B's
# folder also gets the layer XOR report, which must be of the two GDS files handed off and must
# have passed. Revision C's abstract must equal A's apart from antenna figures, and its timing
# views pass the drop-in check against A's. The grade's and the derivative's views are listed
# beside A's and C's (f160/handoff.mk, wide/handoff.mk).
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_A_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/a || status=1; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_B_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/b || status=1; \
	$(handoff_both); \
	$(MAKE) --no-print-directory handoff-revc || status=1; \
	$(MAKE) --no-print-directory handoff-f160 || status=1; \
	$(MAKE) --no-print-directory handoff-wide || status=1; \
	exit $$status

.PHONY: handoff-revc
handoff-revc:
	@status=0; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_BUILD=$(HANDOFF_C_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/c || status=1; \
	$(call handoff_same_abstract,$(HANDOFF_ROOT)/a/$(DESIGN).lef,$(HANDOFF_ROOT)/c/$(DESIGN).lef,revision C's) \
	  || status=1; \
	$(MAKE) --no-print-directory handoff-dropin HANDOFF_DROPIN_C=$(HANDOFF_ROOT)/c || status=1; \
	$(MAKE) --no-print-directory handoff-dropin-bad-input || status=1; \
	$(call handoff_electrical,$(HANDOFF_C_BUILD)/reports/handoff_timing.txt) || status=1; \
	$(MAKE) --no-print-directory handoff-electrical-bad-input || status=1; \
	if [ $$status -eq 0 ]; then echo "HANDOFF PASS $(HANDOFF_ROOT)/c"; else echo "HANDOFF FAIL $(HANDOFF_ROOT)/c"; fi; \
	exit $$status

# Abstract of a later stepping against revision A's
# The first line names the database, and the antenna figures follow each stepping's own wires, so
# both are left out of the comparison.
define handoff_same_abstract
lef_a=$(1); lef_new=$(2); \
	if [ -s $$lef_a ] && [ -s $$lef_new ] \
	  && [ "$$(tail -n +2 $$lef_a | grep -v '^ *ANTENNA' | sha1sum)" = "$$(tail -n +2 $$lef_new | grep -v '^ *ANTENNA' | sha1sum)" ]; then \
	  echo "PASS lef $(3) abstract equals revision A's apart from antenna figures"; \
	else \
	  echo "FAIL lef $(3) abstract differs from revision A's or is missing"; false; \
	fi
endef

# Electrical misses in a hand-off extraction
# Revision C and the grade must have no slew, capacitance or fanout miss when the chip's timer
# reads their SPEF with the hand-off SDC, antenna diodes counted as loads. flow/extract.tcl writes
# the count into the extraction's timing summary; a missing or unreadable line fails.
define handoff_electrical
summary=$(1); \
	misses=$$(sed -n 's/^slew, capacitance and fanout pin misses \([0-9][0-9]*\)$$/\1/p' $$summary 2>/dev/null); \
	if [ -z "$$misses" ]; then \
	  echo "FAIL electrical no count of slew, capacitance and fanout misses in $$summary"; false; \
	elif [ "$$misses" -ne 0 ]; then \
	  echo "FAIL electrical $$misses slew, capacitance or fanout misses in the hand-off extraction ($$summary)"; false; \
	else \
	  echo "PASS electrical no slew, capacitance or fanout miss in the hand-off extraction ($$summary)"; \
	fi
endef

# Bad input: a summary with two misses, and one without its count
.PHONY: handoff-electrical-bad-input
HANDOFF_ELECTRICAL_BAD_DIR ?= build/handoff_electrical_bad_input
handoff-electrical-bad-input:
	@rm -rf $(HANDOFF_ELECTRICAL_BAD_DIR); mkdir -p $(HANDOFF_ELECTRICAL_BAD_DIR)
	@printf 'slow setup worst slack 0.012 ns, tns 0.000 ns\nslew, capacitance and fanout pin misses 2\n' \
	  > $(HANDOFF_ELECTRICAL_BAD_DIR)/misses.txt
	@printf 'slow setup worst slack 0.012 ns, tns 0.000 ns\n' > $(HANDOFF_ELECTRICAL_BAD_DIR)/no_count.txt
	@status=0; \
	for case in misses no_count; do \
	  if ( $(call handoff_electrical,$(HANDOFF_ELECTRICAL_BAD_DIR)/$$case.txt) ); then \
	    echo "FAIL handoff-electrical bad input: $$case.txt passed"; status=1; \
	  else \
	    echo "PASS handoff-electrical bad input: $$case.txt failed as it must"; \
	  fi; \
	done; \
	exit $$status

handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-views-check HANDOFF_BUILD=$(HANDOFF_A_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/a || status=1; \
	$(MAKE) --no-print-directory handoff-views-check HANDOFF_BUILD=$(HANDOFF_B_BUILD) HANDOFF_DIR=$(HANDOFF_ROOT)/b || status=1; \
	$(handoff_both); \
	exit $$status

# Checks across the revisions
# The metal-only change keeps every pin and the outline, so revision B's abstract must equal
# revision A's below its first line, which names the database it was written from. The antenna
# figures are left out of that comparison, because B's rewired nets can change them, and the
# pins where they differ are listed instead.
define handoff_both
xor_first=$$(awk '$$1 == "first" && $$3 == "sha1" { print $$4 }' $(XOR_REPORT) 2>/dev/null); \
	xor_second=$$(awk '$$1 == "second" && $$3 == "sha1" { print $$4 }' $(XOR_REPORT) 2>/dev/null); \
	gds_a=$$(test -s $(HANDOFF_A_BUILD)/final.gds && sha1sum < $(HANDOFF_A_BUILD)/final.gds | cut -d' ' -f1); \
	gds_b=$$(test -s $(HANDOFF_B_BUILD)/final.gds && sha1sum < $(HANDOFF_B_BUILD)/final.gds | cut -d' ' -f1); \
	verdict=$$(tail -1 $(XOR_REPORT) 2>/dev/null); \
	if [ -z "$(XOR_REPORT)" ] || [ ! -s "$(XOR_REPORT)" ]; then \
	  echo "FAIL layer_xor.txt: no layer XOR report '$(XOR_REPORT)' (make layer-xor)"; status=1; \
	elif [ -z "$$gds_a" ] || [ "$$xor_first" != "$$gds_a" ] || [ -z "$$gds_b" ] || [ "$$xor_second" != "$$gds_b" ]; then \
	  echo "FAIL layer_xor.txt: $(XOR_REPORT) compares other files than $(HANDOFF_A_BUILD)/final.gds" \
	    "and $(HANDOFF_B_BUILD)/final.gds (make layer-xor)"; status=1; \
	else \
	  cp $(XOR_REPORT) $(HANDOFF_ROOT)/b/layer_xor.txt; \
	  case "$$verdict" in \
	    "LAYER-XOR PASS"*) echo "PASS layer_xor.txt $$verdict";; \
	    *) echo "FAIL layer_xor.txt $$verdict"; status=1;; \
	  esac; \
	fi; \
	lef_a=$(HANDOFF_ROOT)/a/$(DESIGN).lef; lef_b=$(HANDOFF_ROOT)/b/$(DESIGN).lef; \
	if [ -s $$lef_a ] && [ -s $$lef_b ] \
	  && [ "$$(tail -n +2 $$lef_a | grep -v '^ *ANTENNA' | sha1sum)" = "$$(tail -n +2 $$lef_b | grep -v '^ *ANTENNA' | sha1sum)" ]; then \
	  echo "PASS lef revision B's abstract equals revision A's apart from antenna figures"; \
	else \
	  echo "FAIL lef revision B's abstract differs from revision A's or is missing"; status=1; \
	fi; \
	differences=$(HANDOFF_ROOT)/b/antenna_differences.txt; \
	if [ -s $$lef_a ] && [ -s $$lef_b ] && awk '/^  PIN / { pin = $$2 } \
	    $$1 ~ /^ANTENNA/ && $$1 != "ANTENNAMODEL" { \
	      key = pin " " $$1 ($$3 == "LAYER" ? "/" $$4 : ""); seen[key] = 1; \
	      if (FILENAME == ARGV[1]) a[key] = $$2; else b[key] = $$2 } \
	    END { for (key in seen) if (a[key] != b[key]) \
	      printf "%-24s %-34s %12s %12s\n", substr(key, 1, index(key, " ") - 1), substr(key, index(key, " ") + 1), \
	        (key in a) ? a[key] : "-", (key in b) ? b[key] : "-" }' $$lef_a $$lef_b > $$differences.new; then \
	  { printf '%-24s %-34s %12s %12s\n' pin "figure (um2)" "revision A" "revision B"; sort -V $$differences.new; } \
	    > $$differences; \
	  rm $$differences.new; \
	  echo "PASS lef antenna figures of B against A: $$(tail -n +2 $$differences | awk '{ print $$1 }' | sort -u | wc -l)" \
	    "pins differ, listed in $$differences"; \
	else \
	  echo "FAIL lef antenna figures of B against A could not be compared"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "HANDOFF PASS $(HANDOFF_ROOT)/a $(HANDOFF_ROOT)/b"; \
	else echo "HANDOFF FAIL $(HANDOFF_ROOT)"; fi
endef

# Views of one final database
# HANDOFF_BUILD holds final.odb, final.v and final.gds, and the views go to HANDOFF_DIR.
HANDOFF_BUILD ?= $(BUILD_DIR)
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
HANDOFF_SCRATCH := $(HANDOFF_BUILD)/handoff_checks
HANDOFF_ENV := BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR)

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	$(handoff_check)

handoff-views-check:
	$(handoff_check)

# Every view depends on the content of the final files, and on the grade's period and crossing
# bound where the environment sets them
$(HANDOFF_BUILD)/handoff.sha1: FORCE
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_BUILD)/reports
	@for file in final.odb final.v final.gds; do \
	  test -s $(HANDOFF_BUILD)/$$file || { echo "handoff: $(HANDOFF_BUILD)/$$file is missing or empty"; exit 1; }; \
	done
	@sha1sum $(HANDOFF_BUILD)/final.odb $(HANDOFF_BUILD)/final.v $(HANDOFF_BUILD)/final.gds > $@.new
	@env | grep -E '^(PIX_PERIOD_NS|CROSSING_BOUND_NS)=' | sort >> $@.new; true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout, netlist and abstract
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_BUILD)/handoff.sha1
	cp $(HANDOFF_BUILD)/final.gds $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_BUILD)/handoff.sha1
	cp $(HANDOFF_BUILD)/final.v $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_BUILD)/handoff.sha1 flow/handoff.tcl
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/handoff_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_lef.log; exit 1)
	@cat $(HANDOFF_BUILD)/reports/handoff_pins.txt

# Parasitics at each corner, the same extraction as the post-route repair's
$(HANDOFF_SPEF) &: $(HANDOFF_BUILD)/handoff.sha1 flow/extract.tcl $(SETUP)
	$(HANDOFF_ENV) EXTRACT_DB=final.odb EXTRACT_TAG=handoff $(OPENROAD) flow/extract.tcl \
	  > $(HANDOFF_LOGS)/extract_handoff.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/extract_handoff.log; exit 1)
	@for corner in $(HANDOFF_CORNERS); do \
	  mv $(HANDOFF_BUILD)/handoff_$$corner.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; \
	done
	@cat $(HANDOFF_BUILD)/reports/handoff_timing.txt

# Stand-alone constraints of each mode
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(HANDOFF_SPEF) flow/handoff_sdc.tcl $(SETUP)
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/handoff_sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_sdc_$*.log; exit 1)
	@cat $(HANDOFF_BUILD)/reports/handoff_clocks_$*.txt

# Timing models, one corner per session
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN)_func.sdc flow/handoff_liberty.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_LOGS)/handoff_liberty_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_liberty_$*.log; exit 1)

# Checks of the views, each also run on a damaged input on which it must fail: the tool's own
# abstract, which obstructs the notch; our abstract without the antenna figures of clk_pix; the
# slow model standing in for the fast one, as a session with several corners would write it; and
# our SDC as committed, which sources the sign-off tool's helpers.
define handoff_check
@mkdir -p $(HANDOFF_SCRATCH); status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then echo "PASS view $$view"; \
	  else echo "FAIL view $$view is missing or empty"; status=1; fi; \
	done; \
	\
	HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	  $(OPENROAD) flow/handoff_lef_check.tcl > $(HANDOFF_SCRATCH)/lef.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|LEF-CHECK)' $(HANDOFF_SCRATCH)/lef.log; \
	grep -q '^LEF-CHECK' $(HANDOFF_SCRATCH)/lef.log || { echo "FAIL lef check did not finish"; status=1; }; \
	HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_STOCK_LEF=$(HANDOFF_SCRATCH)/stock.lef \
	  $(OPENROAD) flow/handoff_lef_check.tcl > $(HANDOFF_SCRATCH)/lef_stock.log 2>&1 \
	  && { echo "FAIL lef check passed the stock abstract"; status=1; }; \
	grep -q '^FAIL obstruction_notch' $(HANDOFF_SCRATCH)/lef_stock.log \
	  && echo "damaged, stock abstract: $$(grep '^FAIL obstruction_notch' $(HANDOFF_SCRATCH)/lef_stock.log)" \
	  || { echo "FAIL lef check did not find the notch obstructed in the stock abstract"; status=1; }; \
	awk '/^  PIN / { pin = $$2 } !(pin == "clk_pix" && $$1 ~ /^ANTENNA/)' $(HANDOFF_DIR)/$(DESIGN).lef \
	  > $(HANDOFF_SCRATCH)/no_antenna.lef; \
	HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_LEF=$(HANDOFF_SCRATCH)/no_antenna.lef \
	  $(OPENROAD) flow/handoff_lef_check.tcl > $(HANDOFF_SCRATCH)/lef_no_antenna.log 2>&1 \
	  && { echo "FAIL lef check passed an abstract without clk_pix's antenna figures"; status=1; }; \
	grep -q '^FAIL antenna_gate/clk_pix ' $(HANDOFF_SCRATCH)/lef_no_antenna.log \
	  && echo "damaged, no antenna figures on clk_pix: $$(grep '^FAIL antenna_gate/clk_pix ' $(HANDOFF_SCRATCH)/lef_no_antenna.log)" \
	  || { echo "FAIL lef check did not find clk_pix's antenna figures missing"; status=1; }; \
	\
	HANDOFF_CHECK=liberty HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	  HANDOFF_LIBERTY="$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)" \
	  $(STA) flow/handoff_timing_check.tcl > $(HANDOFF_SCRATCH)/liberty.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|LIBERTY-CHECK)' $(HANDOFF_SCRATCH)/liberty.log; \
	grep -q '^LIBERTY-CHECK' $(HANDOFF_SCRATCH)/liberty.log || { echo "FAIL liberty check did not finish"; status=1; }; \
	HANDOFF_CHECK=liberty HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	  HANDOFF_LIBERTY="$(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_typ.lib $(HANDOFF_DIR)/$(DESIGN)_slow.lib" \
	  $(STA) flow/handoff_timing_check.tcl > $(HANDOFF_SCRATCH)/liberty_slow_as_fast.log 2>&1 \
	  && { echo "FAIL liberty check passed the slow model as the fast one"; status=1; }; \
	grep -q '^FAIL order/m_code_tvalid' $(HANDOFF_SCRATCH)/liberty_slow_as_fast.log \
	  && echo "damaged, slow model as fast: $$(grep '^FAIL order/m_code_tvalid' $(HANDOFF_SCRATCH)/liberty_slow_as_fast.log)" \
	  || { echo "FAIL liberty check did not find the slow model in the fast corner"; status=1; }; \
	\
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CHECK=sdc HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v $(STA) flow/handoff_timing_check.tcl \
	    > $(HANDOFF_SCRATCH)/sdc_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|SDC-CHECK)' $(HANDOFF_SCRATCH)/sdc_$$mode.log | sed "s/^/$$mode: /"; \
	  grep -q '^SDC-CHECK' $(HANDOFF_SCRATCH)/sdc_$$mode.log || { echo "FAIL sdc check of $$mode did not finish"; status=1; }; \
	done; \
	HANDOFF_CHECK=sdc HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v $(STA) flow/handoff_timing_check.tcl \
	  > $(HANDOFF_SCRATCH)/sdc_committed.log 2>&1 && { echo "FAIL sdc check passed constraints/func.sdc"; status=1; }; \
	grep -q '^FAIL alone' $(HANDOFF_SCRATCH)/sdc_committed.log \
	  && echo "damaged, constraints/func.sdc: $$(grep '^FAIL alone' $(HANDOFF_SCRATCH)/sdc_committed.log)" \
	  || { echo "FAIL sdc check did not find the source line in constraints/func.sdc"; status=1; }; \
	\
	if [ $$status -eq 0 ]; then echo "HANDOFF PASS $(HANDOFF_DIR)"; else echo "HANDOFF FAIL $(HANDOFF_DIR)"; fi; \
	exit $$status
endef

# Drop-in check of a later stepping against revision A
# The module chip takes revision C in place of B with no change to its clocking, so every clock's
# insertion delay must stay within 0.1 ns of revision A's at each corner, and every port's arcs are
# listed beside A's. Revision B's STATUS bit 4 gave ahb_hwdata[4] its first load, so setup and hold
# arcs that revision A lacks are accepted on that port only.
HANDOFF_DROPIN_A ?= $(HANDOFF_ROOT)/a
HANDOFF_DROPIN_C ?= $(HANDOFF_ROOT)/c
HANDOFF_DROPIN_NAMES ?= A C
HANDOFF_DROPIN_OUT ?= $(HANDOFF_DROPIN_C)
HANDOFF_DROPIN_LIMITS ?= signoff/$(DESIGN).limits.toml
HANDOFF_DROPIN_WINDOW := 0.1
HANDOFF_DROPIN_NEW_PORTS := ahb_hwdata[4]
HANDOFF_DROPIN_A_ARRIVALS ?=
HANDOFF_DROPIN_C_ARRIVALS ?=

.PHONY: handoff-dropin handoff-dropin-bad-input

# The mean arrivals come from the reports of the build that the views' SDC names, unless given
handoff-dropin:
	@mkdir -p $(HANDOFF_DROPIN_OUT)
	@$(PYTHON) scripts/handoff_dropin.py --design $(DESIGN) --reference $(HANDOFF_DROPIN_A) \
	  --candidate $(HANDOFF_DROPIN_C) --names $(HANDOFF_DROPIN_NAMES) --limits $(HANDOFF_DROPIN_LIMITS) \
	  --window $(HANDOFF_DROPIN_WINDOW) --new-ports $(foreach port,$(HANDOFF_DROPIN_NEW_PORTS),'$(port)') \
	  $(if $(HANDOFF_DROPIN_A_ARRIVALS),--reference-arrivals $(HANDOFF_DROPIN_A_ARRIVALS)) \
	  $(if $(HANDOFF_DROPIN_C_ARRIVALS),--candidate-arrivals $(HANDOFF_DROPIN_C_ARRIVALS)) \
	  --output $(HANDOFF_DROPIN_OUT) > $(HANDOFF_DROPIN_OUT)/dropin.log 2>&1; status=$$?; \
	cat $(HANDOFF_DROPIN_OUT)/dropin.log; \
	grep -q '^HANDOFF-DROPIN' $(HANDOFF_DROPIN_OUT)/dropin.log || echo "HANDOFF-DROPIN FAIL: the check did not finish"; \
	exit $$status

# Revision B's views with clk_pix's clock tree path in the slow model moved earlier by 0.15 ns, the
# case of a tree that lowers the insertion delay. The check must fail on that item alone.
HANDOFF_DROPIN_BAD_DIR ?= build/handoff_dropin_bad_input
HANDOFF_DROPIN_BAD_SOURCE ?= $(HANDOFF_ROOT)/b
HANDOFF_DROPIN_BAD_SHIFT := -0.15

handoff-dropin-bad-input:
	@rm -rf $(HANDOFF_DROPIN_BAD_DIR)
	@mkdir -p $(HANDOFF_DROPIN_BAD_DIR)/views
	@cp $(HANDOFF_DROPIN_BAD_SOURCE)/$(DESIGN)_typ.lib $(HANDOFF_DROPIN_BAD_SOURCE)/$(DESIGN)_fast.lib \
	  $(HANDOFF_DROPIN_BAD_SOURCE)/$(DESIGN)_func.sdc $(HANDOFF_DROPIN_BAD_DIR)/views/
	@awk -v shift=$(HANDOFF_DROPIN_BAD_SHIFT) ' \
	  /^ *pin\(/ { clock = ($$0 ~ /pin\("clk_pix"\)/); tree = 0 } \
	  /timing\(\)/ { tree = 0 } \
	  /timing_type : (min|max)_clock_tree_path;/ { tree = clock } \
	  tree && /values\("[-0-9.]+"\)/ { \
	    match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value + shift)); shifted++ } \
	  { print } \
	  END { exit shifted != 4 }' $(HANDOFF_DROPIN_BAD_SOURCE)/$(DESIGN)_slow.lib > $(HANDOFF_DROPIN_BAD_DIR)/views/$(DESIGN)_slow.lib \
	  || { echo "FAIL handoff-dropin bad input: clk_pix's four clock tree path values were not found"; exit 1; }
	@diff $(HANDOFF_DROPIN_BAD_SOURCE)/$(DESIGN)_slow.lib $(HANDOFF_DROPIN_BAD_DIR)/views/$(DESIGN)_slow.lib | grep '^[<>]'
	@$(MAKE) --no-print-directory handoff-dropin HANDOFF_DROPIN_C=$(HANDOFF_DROPIN_BAD_DIR)/views \
	  HANDOFF_DROPIN_OUT=$(HANDOFF_DROPIN_BAD_DIR) HANDOFF_DROPIN_NAMES="A damaged" > $(HANDOFF_DROPIN_BAD_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|HANDOFF-DROPIN)' $(HANDOFF_DROPIN_BAD_DIR)/run.log; \
	failed=$$(grep '^FAIL' $(HANDOFF_DROPIN_BAD_DIR)/dropin.log | cut -d' ' -f2 | tr '\n' ' '); \
	if [ $$status -eq 0 ] || ! grep -q '^HANDOFF-DROPIN FAIL' $(HANDOFF_DROPIN_BAD_DIR)/dropin.log; then \
	  echo "FAIL handoff-dropin bad input: the check passed the shifted clock tree path (exit $$status)"; exit 1; \
	elif [ "$$failed" != "insertion/slow/clk_pix " ]; then \
	  echo "FAIL handoff-dropin bad input: failed on '$$failed', not on insertion/slow/clk_pix alone"; exit 1; \
	else \
	  echo "PASS handoff-dropin bad input: the check fails on clk_pix's clock tree path at slow and on nothing else"; \
	fi
