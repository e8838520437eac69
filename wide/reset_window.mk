# Revision C's reset-window bench on the wide derivative's RTL, patched to the wide tile (design review R20)

ifndef WIDE_JSON
$(error wide/reset_window.mk must be included after wide/wide.mk)
endif

WIDE_RESET_WINDOW_DIR ?= $(WIDE_DIR)/reset_window
WIDE_RESET_WINDOW_BAD_DIR ?= $(WIDE_DIR)/reset_window_bad_input
WIDE_RESET_WINDOW_PATCH := tests/wide/reset_window_wide.patch
WIDE_RESET_WINDOW_SOURCE := $(WIDE_DIR)/reset_window_bench
WIDE_RESET_WINDOW_BENCH := $(WIDE_RESET_WINDOW_SOURCE)/$(REVC_RESET_WINDOW_BENCH)
WIDE_RESET_WINDOW_SECONDS := 600

# Revision C's bad input applies to the derivative's merge_funnel as it stands
WIDE_RESET_WINDOW_BAD_PATCH := $(REVC_RESET_WINDOW_BAD_PATCH)

# The pauses fall in rows 117, 79 and 156, near revision C's, but two of them in groups 16 to 31, which only the
# wide row has, and one right after the row padding of row 79
WIDE_RESET_WINDOW_RUNS := case=dense,pause_beat=60240 case=workload,pause_beat=40960 case=bright,pause_beat=80336

# patched bench
$(WIDE_RESET_WINDOW_BENCH): $(REVC_RESET_WINDOW_BENCH) $(WIDE_RESET_WINDOW_PATCH) wide/reset_window.mk
	@rm -rf $(WIDE_RESET_WINDOW_SOURCE)
	@mkdir -p $(dir $@)
	cp $< $@
	$(REVB_PATCH) -d $(WIDE_RESET_WINDOW_SOURCE) < $(WIDE_RESET_WINDOW_PATCH) || { rm -f $@; exit 1; }

# Revision C's defines read the bench and the time-out from these two variables, so both targets set them for
# their own recipes and prerequisites only. The rule of the patched bench names its source as $< for that reason.
WIDE_RESET_WINDOW_TARGETS := wide-reset-window wide-reset-window-bad-input
$(WIDE_RESET_WINDOW_TARGETS): REVC_RESET_WINDOW_BENCH := $(WIDE_RESET_WINDOW_BENCH)
$(WIDE_RESET_WINDOW_TARGETS): REVC_RESET_WINDOW_SECONDS := $(WIDE_RESET_WINDOW_SECONDS)

# A run passes only when the simulation ends by itself, its last bench verdict is BENCH PASS and no BENCH FAIL line
# was printed.
.PHONY: $(WIDE_RESET_WINDOW_TARGETS)
wide-reset-window: $(WIDE_JSON) $(WIDE_RESET_WINDOW_BENCH)
	$(call revc_reset_window_build,$(WIDE_JSON),$(WIDE_RESET_WINDOW_DIR))
	@failed=0; \
	for run in $(WIDE_RESET_WINDOW_RUNS); do \
	  start=$$(date +%s); \
	  $(call revc_reset_window_run,$(WIDE_RESET_WINDOW_DIR)); \
	  seconds=$$(($$(date +%s) - start)); \
	  grep '^reset_window: pause\|^reset_window: whole' $$log; \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS $$run in $$seconds s"; \
	  else \
	    echo "FAIL $$run after $$seconds s (exit status $$status, last verdict: $${verdict:-none})"; \
	    grep -m5 '^BENCH FAIL\|%Error' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "wide-reset-window: every run passed on $(WIDE_JSON)"; \
	else \
	  echo "wide-reset-window: $$failed runs failed on $(WIDE_JSON)"; exit 1; \
	fi

# Bad input: a copy of the derivative's RTL with fill_copy behind a clock gate that is closed through a pixel reset.
# Every run must end by itself with BENCH FAIL and print no BENCH PASS.
wide-reset-window-bad-input: $(WIDE_JSON) $(WIDE_RESET_WINDOW_BENCH) $(WIDE_RESET_WINDOW_BAD_PATCH)
	@rm -rf $(WIDE_RESET_WINDOW_BAD_DIR)/rtl
	@mkdir -p $(WIDE_RESET_WINDOW_BAD_DIR)/rtl
	$(PYTHON) scripts/patched_design.py copy $(WIDE_JSON) $(WIDE_RESET_WINDOW_BAD_DIR)
	$(REVB_PATCH) --forward -d $(WIDE_RESET_WINDOW_BAD_DIR) < $(WIDE_RESET_WINDOW_BAD_PATCH)
	$(call revc_reset_window_build,$(WIDE_RESET_WINDOW_BAD_DIR)/halite_fcmp.json,$(WIDE_RESET_WINDOW_BAD_DIR))
	@missed=0; \
	for run in $(WIDE_RESET_WINDOW_RUNS); do \
	  start=$$(date +%s); \
	  $(call revc_reset_window_run,$(WIDE_RESET_WINDOW_BAD_DIR)); \
	  seconds=$$(($$(date +%s) - start)); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "caught $$run in $$seconds s: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "missed $$run after $$seconds s (exit status $$status, last verdict: $${verdict:-none})"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	if [ $$missed -eq 0 ]; then \
	  echo "wide-reset-window-bad-input: the bench fails every run with fill_copy gated through the reset"; \
	else \
	  echo "wide-reset-window-bad-input: the bench missed the gated fill_copy in $$missed runs"; exit 1; \
	fi
