# The 160 MHz grade: revision C's RTL with the grade's own patches, laid out anew in revision A's outline and pins
# with clk_pix at 6.25 ns

F160_DIR ?= build/f160
F160_JSON := $(F160_DIR)/halite_fcmp.json
F160_OWN_PATCHES :=
F160_RTL_PATCHES := $(REVC_RTL_PATCHES) $(F160_OWN_PATCHES)
F160_TB_PATCHES := $(REVC_TB_PATCHES)

# Clock and constraints of the grade, read by the SDC, the synthesis and the stage scripts
F160_PERIOD_NS := 6.25
F160_ENV := PIX_PERIOD_NS=$(F160_PERIOD_NS) CROSSING_BOUND_NS=6.0 OFFSET_RESERVE_NS=0 SRAM_ADVANCE_NS=0.8 \
  SRAM_READ_AT_PINS=1

# Stage scripts of the grade where revision C's would change
F160_SCRIPTS := PLACE_TCL=flow/revc_place.tcl CTS_TCL=flow/revc_cts.tcl

# The bench's fifo_high run waits for falling clk_pix edges at set phases of clk_fab (2,000, 8,668 and 15,336 ps),
# which a 6.25 ns clock never reaches, since all its edges fall on multiples of 1,250 ps. That run gets a period of
# its own, 6.252 ns, given ahead of the +period_ns that sign-off appends, since the first one given is read. Every
# other run is at 6.25 ns.
.PHONY: f160-rtl
f160-rtl: $(F160_JSON)

# The copy is made again when the list of patches changes, not only a patch, so that a list given on make's command
# line takes effect
$(F160_DIR)/patches.sha1: FORCE
	@mkdir -p $(F160_DIR)
	@{ echo $(F160_RTL_PATCHES) $(F160_TB_PATCHES); sha1sum $(F160_RTL_PATCHES) $(F160_TB_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(F160_JSON): designs/halite_fcmp.json $(wildcard rtl/*.sv tb/*.sv) $(F160_DIR)/patches.sha1 f160/f160.mk \
  scripts/patched_design.py
	$(call patched_copy,$(F160_DIR),$(F160_RTL_PATCHES),$(F160_TB_PATCHES))
	$(PYTHON) scripts/patched_design.py design $@ $(F160_DIR) --period $(F160_PERIOD_NS) \
	  --plusargs +test=rows '+test=fifo_high +period_ns=6.252'

# Each stage of the flow, run on the grade's sources in its build folder. The grade runs at 7 threads, beside
# revision A's flow at 8, and its results repeat exactly only at that count.
F160_STAGES := synth floorplan pdn place cts grt route eco finish check-floorplan image
F160_THREADS := 7
F160_MAKE = $(F160_ENV) FLOW_THREADS=$(F160_THREADS) $(MAKE) --no-print-directory BUILD_DIR=$(F160_DIR) \
  DESIGN_JSON=$(F160_JSON) $(F160_SCRIPTS)

.PHONY: $(addprefix f160-,$(F160_STAGES))
$(addprefix f160-,$(F160_STAGES)): f160-%: $(F160_JSON)
	$(F160_MAKE) $*

# Path-class accounts at placement (ideal clocks, endpoints below 0.3 ns) and after the clock tree (propagated clocks,
# below 0.6 ns, what global routing takes), and the synthesized area against the 52% start
.PHONY: f160-account
f160-account:
	$(F160_ENV) ACCOUNT_DB=$(F160_DIR)/3_place.odb ACCOUNT_SLACK=0.3 ACCOUNT_REPORT=$(F160_DIR)/reports/path_account_place.txt \
	  $(OPENROAD) scripts/path_account.tcl
	$(F160_ENV) ACCOUNT_DB=$(F160_DIR)/4_cts.odb ACCOUNT_SLACK=0.6 ACCOUNT_REPORT=$(F160_DIR)/reports/path_account_cts.txt \
	  $(OPENROAD) scripts/path_account.tcl
	$(F160_ENV) START_DB=$(F160_DIR)/1_floorplan.odb START_REPORT=$(F160_DIR)/reports/start_account.txt \
	  $(OPENROAD) scripts/start_account.tcl

# Sign-off of the grade, its bench and its early sign-off on the synthesized netlist
F160_SIGNOFF := signoff run signoff/halite_fcmp_f160.toml -D f160=$(F160_DIR) -D base=$(REVB_BASE)

.PHONY: f160-bench f160-mutants f160-early f160-ci
f160-bench: $(F160_JSON)
	$(F160_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_f160_bench

f160-mutants: $(F160_JSON)
	$(F160_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_f160_mutants

f160-early: f160-synth
	$(F160_SIGNOFF) --early $(F160_DIR)/synth.v --out build/signoff_f160_early

# Landing check of the grade: bench and coverage at 6.25 ns, and the early sign-off on its synthesized netlist
f160-ci: f160-synth
	$(F160_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_f160_ci
	$(MAKE) --no-print-directory f160-early
include f160/latency.mk
include f160/handoff.mk
include f160/signoff.mk
