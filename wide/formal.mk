# Formal proofs of the derivative's surviving mutants, on its own RTL

# The RTL is built here from rtl/ and WIDE_RTL_PATCHES, so the proofs never read build/wide, which a running flow
# may be rewriting.
WIDE_FORMAL_DIR := build/wide_formal
WIDE_FORMAL_RTL := $(WIDE_FORMAL_DIR)/wide

# Jobs of tests/formal/. The derivative's own copy of a job (wide_*.sby) carries a task for the mutant that the
# bench catches, and fifo_at_high_level.sby already has one.
WIDE_FORMAL_JOBS := wide_prefetch_read_valid wide_merge_funnel_reset wide_input_frame_open wide_encode_item_valid \
                    wide_lane_predict wide_lane_consumers fifo_at_high_level

# Runs, each a job and its task
WIDE_FORMAL_PROOFS := prefetch_read_valid-never_reset merge_funnel_reset-proof input_frame_open-never_reset \
                      encode_item_valid-never_reset lane_predict-lookup_read lane_consumers-proof \
                      fifo_at_high_level-never_reset
WIDE_FORMAL_FAIL_CHECKS := prefetch_read_valid-descriptor_room merge_funnel_reset-intake_valid \
                           input_frame_open-beat_in_frame encode_item_valid-block_mask lane_predict-first_row \
                           lane_predict-upper_left lane_consumers-plane_mask fifo_at_high_level-early

# Mutant of each run (tests/formal/wide_mutate.py). The lemmas' fail checks read their mutant in place of the RTL
# module, so it keeps the module's name.
WIDE_FORMAL_MUTANT.prefetch_read_valid-never_reset := prefetch_read_valid
WIDE_FORMAL_MUTANT.input_frame_open-never_reset := input_frame_open
WIDE_FORMAL_MUTANT.encode_item_valid-never_reset := encode_item_valid
WIDE_FORMAL_MUTANT.lane_predict-lookup_read := predict_lookup_read
WIDE_FORMAL_MUTANT.fifo_at_high_level-never_reset := fifo_at_high_level
WIDE_FORMAL_MUTANT.prefetch_read_valid-descriptor_room := prefetch_descriptor_room
WIDE_FORMAL_MUTANT.merge_funnel_reset-intake_valid := funnel_intake_valid --same-name
WIDE_FORMAL_MUTANT.input_frame_open-beat_in_frame := input_beat_in_frame
WIDE_FORMAL_MUTANT.encode_item_valid-block_mask := encode_block_mask
WIDE_FORMAL_MUTANT.lane_predict-first_row := predict_first_row
WIDE_FORMAL_MUTANT.lane_predict-upper_left := predict_upper_left
WIDE_FORMAL_MUTANT.lane_consumers-plane_mask := cost_plane_mask --same-name
WIDE_FORMAL_MUTANT.fifo_at_high_level-early := fifo_high_level_early

.PHONY: wide-formal wide-formal-rtl wide-formal-jobs \
        $(addprefix wide-formal-,$(WIDE_FORMAL_PROOFS) $(WIDE_FORMAL_FAIL_CHECKS))

wide-formal: $(addprefix wide-formal-,$(WIDE_FORMAL_PROOFS) $(WIDE_FORMAL_FAIL_CHECKS))
	@echo "wide-formal: $(words $(WIDE_FORMAL_PROOFS)) proofs pass on the derivative's RTL, and" \
	  "$(words $(WIDE_FORMAL_FAIL_CHECKS)) mutants fail"

wide-formal-rtl:
	@[ -n "$(filter revc/gating.patch,$(WIDE_RTL_PATCHES))" ] \
	  && [ -n "$(filter wide/pair_line_buffer.patch,$(WIDE_RTL_PATCHES))" ] \
	  || { echo "$@: the derivative's patch list is not defined"; exit 1; }
	rm -rf $(WIDE_FORMAL_RTL)
	mkdir -p $(WIDE_FORMAL_RTL)
	cp -r rtl $(WIDE_FORMAL_RTL)/rtl
	@for patch_file in $(WIDE_RTL_PATCHES); do \
	  echo "applying $$patch_file"; \
	  $(REVB_PATCH) -d $(WIDE_FORMAL_RTL) < $$patch_file || exit 1; \
	done

# The generator of revision C's copies serves here too: it points the jobs at the derivative's RTL and mutants,
# ties scan_en to 0 and guards against latches.
wide-formal-jobs: wide-formal-rtl
	rm -rf $(WIDE_FORMAL_DIR)/jobs $(WIDE_FORMAL_DIR)/mutants $(WIDE_FORMAL_DIR)/runs
	mkdir -p $(WIDE_FORMAL_DIR)/mutants $(WIDE_FORMAL_DIR)/runs
	$(PYTHON) tests/formal/revc_formal.py --rtl $(WIDE_FORMAL_RTL)/rtl --mutants $(WIDE_FORMAL_DIR)/mutants \
	  --out $(WIDE_FORMAL_DIR)/jobs $(addprefix tests/formal/,$(addsuffix .sby,$(WIDE_FORMAL_JOBS)))

# One run of a job's task, with its mutant first. It must end with the given exit code and status, so a time-out
# (600 s in each job), an undecided proof, a missing mutant, file or tool fails.
define wide_formal_run
@run=$(abspath $(WIDE_FORMAL_DIR))/runs/$(1); \
	job=$(firstword $(filter wide_$(firstword $(subst -, ,$(1))) $(firstword $(subst -, ,$(1))),$(WIDE_FORMAL_JOBS))); \
	task=$(word 2,$(subst -, ,$(1))); \
	rm -rf $$run $$run.log; \
	if [ -n "$(WIDE_FORMAL_MUTANT.$(1))" ]; then \
	  $(PYTHON) tests/formal/wide_mutate.py --root $(WIDE_FORMAL_RTL) \
	    $(WIDE_FORMAL_MUTANT.$(1)) $(WIDE_FORMAL_DIR)/mutants/$(firstword $(WIDE_FORMAL_MUTANT.$(1))).sv \
	    || { echo "wide-formal: $(1) has no mutant on the derivative's RTL"; exit 1; }; \
	fi; \
	start=$$(date +%s); \
	cd $(WIDE_FORMAL_DIR)/jobs && sby -f $$job.sby -d $$run $$task > $$run.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(cat $$run/status 2>/dev/null); \
	echo "wide-formal: $(1) $${status:-no status} (exit $$code, $$seconds s), expected $(3)"; \
	test $$code -eq $(2) && test "$${status%% *}" = $(3) || (tail -5 $$run.log; exit 1)
endef

$(addprefix wide-formal-,$(WIDE_FORMAL_PROOFS)): wide-formal-%: wide-formal-jobs
	$(call wide_formal_run,$*,0,PASS)

# Each job must catch a mutant, so that a job that cannot fail is not taken as a proof. The bench catches every one
# of these mutants but the funnel's, since no mutant that it catches lets an offer reach the funnel during reset.
$(addprefix wide-formal-,$(WIDE_FORMAL_FAIL_CHECKS)): wide-formal-%: wide-formal-jobs
	$(call wide_formal_run,$*,2,FAIL)
