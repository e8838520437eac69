# Formal proof that revision C's clock gates change no register or port of revision B, cycle for cycle

# Each revision is built here from rtl/ and the patch lists of eco/ and revc/, so the proof never touches build/revb
# or build/revc, which a running flow may be reading.
REVC_GATING_DIR := build/revc_gating_formal
REVC_GATING_BAD_PATCH := tests/formal/revc_gating_bad_input.patch
REVC_GATING_RESET_PATCH := tests/revc/fill_copy_gated.patch
REVC_GATING_SECONDS := 600

.PHONY: revc-gating-formal revc-gating-rtl revc-gating-proof revc-gating-bad-input

revc-gating-formal: revc-gating-proof revc-gating-bad-input
	@echo "revc-gating-formal: revision C matches revision B, and both bad inputs fail"

# A copy of rtl/ with a list of patches
define revc_gating_copy
rm -rf $(REVC_GATING_DIR)/$(1)
mkdir -p $(REVC_GATING_DIR)/$(1)
cp -r rtl $(REVC_GATING_DIR)/$(1)/rtl
@for patch_file in $(2); do \
	  echo "applying $$patch_file to $(1)"; \
	  $(REVB_PATCH) -d $(REVC_GATING_DIR)/$(1) < $$patch_file || exit 1; \
	done
endef

revc-gating-rtl:
	@[ -n "$(filter revc/gating.patch,$(REVC_RTL_PATCHES))" ] && [ -n "$(REVB_RTL_PATCHES)" ] \
	  || { echo "$@: the patch lists of revisions B and C are not defined"; exit 1; }
	$(call revc_gating_copy,revb,$(REVB_RTL_PATCHES))
	$(call revc_gating_copy,revc,$(REVC_RTL_PATCHES))
	$(call revc_gating_copy,bad_window,$(REVC_RTL_PATCHES) $(REVC_GATING_BAD_PATCH))
	$(call revc_gating_copy,bad_reset,$(REVC_RTL_PATCHES) $(REVC_GATING_RESET_PATCH))

# One run of the proof of a gate copy against revision B. A time-out or any error of the script (a lost flop, a
# flop on a gated clock, a register that is missing in one revision) ends it with a non-zero exit code.
define revc_gating_run
rm -rf $(REVC_GATING_DIR)/$(1)/proof
mkdir -p $(REVC_GATING_DIR)/$(1)/proof
@start=$$(date +%s); \
	REVC_GATING_GOLD=$(REVC_GATING_DIR)/revb REVC_GATING_GATE=$(REVC_GATING_DIR)/$(1) \
	REVC_GATING_OUT=$(REVC_GATING_DIR)/$(1)/proof \
	REVC_GATING_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/halite_fcmp.json"))["files"]))')" \
	  timeout $(REVC_GATING_SECONDS) $(YOSYS) -q -l $(REVC_GATING_DIR)/$(1)/proof/equiv.log -c tests/formal/revc_gating.tcl \
	  > $(REVC_GATING_DIR)/$(1)/proof/yosys.out 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(REVC_GATING_DIR)/$(1)/proof/exit
endef

# Proven and unproven counts of the status report, empty when the report is missing or unparsed
REVC_GATING_COUNTS = sed -n 's/^ *Of those cells \([0-9][0-9]*\) are proven and \([0-9][0-9]*\) are unproven\.$$/\1 \2/p' \
  $(REVC_GATING_DIR)/$(1)/proof/equiv_status.txt 2>/dev/null

# Every matched signal proven, on exit code 0
revc-gating-proof: revc-gating-rtl
	$(call revc_gating_run,revc)
	@read code seconds < $(REVC_GATING_DIR)/revc/proof/exit; \
	counts=$$($(call REVC_GATING_COUNTS,revc)); \
	set -- $$counts; \
	echo "revc-gating-formal: revision C against revision B, exit $$code, $${1:-no} proven, $${2:-no} unproven ($$seconds s)"; \
	if [ "$$code" -eq 0 ] && [ "$${1:-0}" -gt 0 ] && [ "$${2:-1}" -eq 0 ] \
	  && grep -q 'Equivalence successfully proven!' $(REVC_GATING_DIR)/revc/proof/equiv_status.txt; then \
	  echo "revc-gating-formal: revision C PASS"; \
	else \
	  tail -5 $(REVC_GATING_DIR)/revc/proof/yosys.out; \
	  echo "revc-gating-formal: revision C FAIL (log in $(REVC_GATING_DIR)/revc/proof)"; exit 1; \
	fi

# Bad inputs: lane_encode's window gate without the pair intake, and design review R20's fill_copy behind a gate that
# is closed through a pixel reset. Each must run to its end and leave the named register unproven.
define revc_gating_bad_input
	$(call revc_gating_run,$(1))
	@read code seconds < $(REVC_GATING_DIR)/$(1)/proof/exit; \
	counts=$$($(call REVC_GATING_COUNTS,$(1))); \
	set -- $$counts; \
	echo "revc-gating-formal: $(1) against revision B, exit $$code, $${1:-no} proven, $${2:-no} unproven ($$seconds s)"; \
	if [ "$$code" -eq 0 ] && [ "$${2:-0}" -gt 0 ] \
	  && grep -q '^ *Unproven .*$(2)_gold ' $(REVC_GATING_DIR)/$(1)/proof/equiv_status.txt; then \
	  echo "revc-gating-formal: $(1) FAIL on $(2), as expected"; \
	else \
	  tail -5 $(REVC_GATING_DIR)/$(1)/proof/yosys.out; \
	  echo "revc-gating-formal: $(1) was not caught (log in $(REVC_GATING_DIR)/$(1)/proof)"; exit 1; \
	fi
endef

revc-gating-bad-input: revc-gating-rtl
	$(call revc_gating_bad_input,bad_window,u_encode.window)
	$(call revc_gating_bad_input,bad_reset,u_merge_funnel.fill_copy)
