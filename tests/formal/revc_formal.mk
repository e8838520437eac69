# Formal proofs of the surviving mutants, run on revision C's RTL

# Revision C's RTL is built here from rtl/ and the patch list of revc/, so the proofs never read build/revc or
# build/revb, which a running flow may be rewriting.
REVC_FORMAL_DIR := build/revc_formal
REVC_FORMAL_RTL := $(REVC_FORMAL_DIR)/revc
REVC_FORMAL_JOBS := prefetch_read_valid merge_funnel_reset input_frame_open encode_item_valid lane_predict \
                    lane_consumers fifo_at_high_level
REVC_FORMAL_PROOFS := prefetch_read_valid merge_funnel_reset input_frame_open encode_item_valid \
                      lane_predict-upper_left lane_predict-row0_read lane_consumers fifo_at_high_level-never_reset
REVC_FORMAL_FAIL_CHECKS := lane_predict-first_row fifo_at_high_level-early

# Mutant of each run, drawn from revision C's RTL. The two lemmas have none.
REVC_FORMAL_MUTANT.prefetch_read_valid := prefetch_read_valid
REVC_FORMAL_MUTANT.input_frame_open := input_frame_open
REVC_FORMAL_MUTANT.encode_item_valid := encode_item_valid
REVC_FORMAL_MUTANT.lane_predict-upper_left := predict_upper_left
REVC_FORMAL_MUTANT.lane_predict-row0_read := predict_row0_read
REVC_FORMAL_MUTANT.lane_predict-first_row := predict_first_row
REVC_FORMAL_MUTANT.fifo_at_high_level-never_reset := fifo_at_high_level
REVC_FORMAL_MUTANT.fifo_at_high_level-early := fifo_high_level_early

.PHONY: revc-formal revc-formal-rtl revc-formal-jobs \
        $(addprefix revc-formal-,$(REVC_FORMAL_PROOFS) $(REVC_FORMAL_FAIL_CHECKS))

revc-formal: $(addprefix revc-formal-,$(REVC_FORMAL_PROOFS) $(REVC_FORMAL_FAIL_CHECKS))
	@echo "revc-formal: $(words $(REVC_FORMAL_PROOFS)) proofs pass on revision C's RTL, and both reachable mutants fail"

revc-formal-rtl:
	@[ -n "$(filter revc/gating.patch,$(REVC_RTL_PATCHES))" ] \
	  || { echo "$@: the patch list of revision C is not defined"; exit 1; }
	rm -rf $(REVC_FORMAL_RTL)
	mkdir -p $(REVC_FORMAL_RTL)
	cp -r rtl $(REVC_FORMAL_RTL)/rtl
	@for patch_file in $(REVC_RTL_PATCHES); do \
	  echo "applying $$patch_file"; \
	  $(REVB_PATCH) -d $(REVC_FORMAL_RTL) < $$patch_file || exit 1; \
	done

# Copies of the jobs of tests/formal/ with C's sources. The generator ties the scan_en inputs that revision C adds
# to 0, and gives a job the gate model and declocking where C puts a gate into a unit that had none. It also maps
# memories to flops before the declocking, because lane_encode's shift store and C's item_code would otherwise keep
# their gates' latches and be written in every clock of the proof, and it stops a job on any latch left.
revc-formal-jobs: revc-formal-rtl
	rm -rf $(REVC_FORMAL_DIR)/jobs $(REVC_FORMAL_DIR)/mutants
	mkdir -p $(REVC_FORMAL_DIR)/mutants
	$(PYTHON) tests/formal/revc_formal.py --rtl $(REVC_FORMAL_RTL)/rtl --mutants $(REVC_FORMAL_DIR)/mutants \
	  --out $(REVC_FORMAL_DIR)/jobs $(addprefix tests/formal/,$(addsuffix .sby,$(REVC_FORMAL_JOBS)))

# One run of a job's task, with its mutant first. It must end with the given exit code and status, so a time-out
# (600 s in each job), an undecided proof, a missing mutant, file or tool fails.
define revc_formal_run
@run=$(abspath $(REVC_FORMAL_DIR))/runs/$(1); \
	rm -rf $$run $$run.log; \
	mkdir -p $(REVC_FORMAL_DIR)/runs; \
	if [ -n "$(REVC_FORMAL_MUTANT.$(1))" ]; then \
	  $(PYTHON) tests/formal/mutate.py --root $(REVC_FORMAL_RTL) $(REVC_FORMAL_MUTANT.$(1)) \
	    $(REVC_FORMAL_DIR)/mutants/$(REVC_FORMAL_MUTANT.$(1)).sv \
	    || { echo "revc-formal: $(1) has no mutant on revision C's RTL"; exit 1; }; \
	fi; \
	start=$$(date +%s); \
	cd $(REVC_FORMAL_DIR)/jobs && sby -f $(firstword $(subst -, ,$(1))).sby -d $$run $(word 2,$(subst -, ,$(1))) \
	  > $$run.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(cat $$run/status 2>/dev/null); \
	echo "revc-formal: $(1) $${status:-no status} (exit $$code, $$seconds s), expected $(3)"; \
	test $$code -eq $(2) && test "$${status%% *}" = $(3) || (tail -5 $$run.log; exit 1)
endef

$(addprefix revc-formal-,$(REVC_FORMAL_PROOFS)): revc-formal-%: revc-formal-jobs
	$(call revc_formal_run,$*,0,PASS)

# The miters must catch the two mutants that the bench catches
$(addprefix revc-formal-,$(REVC_FORMAL_FAIL_CHECKS)): revc-formal-%: revc-formal-jobs
	$(call revc_formal_run,$*,2,FAIL)
