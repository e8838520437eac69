# Released final databases and GDS files of revisions A and B (release 1.0), revision C (release 1.1) and the 160 MHz
# grade (release 1.2), against the build folders RELEASE_A_BUILD, RELEASE_B_BUILD, RELEASE_C_BUILD and
# RELEASE_F160_BUILD. Those must hold a build of the release's own commit, because this checkout lays out the RTL as
# it stands now, and they default to this checkout's build folders.

RELEASE_1_0_COMMIT := cb63b5bf6da4f4ca8ecb470f4e153714c502d4ce
RELEASE_1_1_COMMIT := 10ac79bd632651d6fb60aeb954451d48f10f4d2a
RELEASE_1_2_COMMIT := 1aa7a7ff5582e8a5c238679dfd6c0e3a1c95a580
RELEASE_A_ODB := da0811b1f0701fce01cb88d6f4128b27e86d28c7
RELEASE_B_ODB := 11033e4856bcb7c2acc351de156cb31e34cceff8
RELEASE_C_ODB := cbcc20c8e8db0280a6eb34f2bb755a57c118608e
RELEASE_F160_ODB := 2850951eef13bf6bdbf9fff9b609425693ce3a00
RELEASE_CHECK_DIR := build/release_check
RELEASE_A_BUILD := $(BUILD_DIR)
RELEASE_B_BUILD := $(or $(REVB_DIR),build/revb)
RELEASE_C_BUILD := $(or $(REVC_DIR),build/revc)
RELEASE_F160_BUILD := $(or $(F160_DIR),build/f160)

# Release 1.1 finished revision C, and release 1.2 the grade, at their flows' thread count and settings
RELEASE_C_THREADS := 7
RELEASE_F160_THREADS := 7
RELEASE_F160_ENV := PIX_PERIOD_NS=6.25 CROSSING_BOUND_NS=6.0 OFFSET_RESERVE_NS=0 SRAM_ADVANCE_NS=0.8

# Each part: the level's name, its build folder, its released database's sha1, its release and that release's
# commit, the database that the release's finishing script starts from, and that script with its settings
RELEASE_PARTS := a b c f160
RELEASE_NAME_a := A
RELEASE_NAME_b := B
RELEASE_NAME_c := C
RELEASE_NAME_f160 := grade
RELEASE_BUILD_a := $(RELEASE_A_BUILD)
RELEASE_BUILD_b := $(RELEASE_B_BUILD)
RELEASE_BUILD_c := $(RELEASE_C_BUILD)
RELEASE_BUILD_f160 := $(RELEASE_F160_BUILD)
RELEASE_ODB_a := $(RELEASE_A_ODB)
RELEASE_ODB_b := $(RELEASE_B_ODB)
RELEASE_ODB_c := $(RELEASE_C_ODB)
RELEASE_ODB_f160 := $(RELEASE_F160_ODB)
RELEASE_VERSION_a := 1.0
RELEASE_VERSION_b := 1.0
RELEASE_VERSION_c := 1.1
RELEASE_VERSION_f160 := 1.2
RELEASE_COMMIT_a := $(RELEASE_1_0_COMMIT)
RELEASE_COMMIT_b := $(RELEASE_1_0_COMMIT)
RELEASE_COMMIT_c := $(RELEASE_1_1_COMMIT)
RELEASE_COMMIT_f160 := $(RELEASE_1_2_COMMIT)
RELEASE_START_a := 5_2_eco.odb
RELEASE_START_b := 5_eco_change2.odb
RELEASE_START_c := 5_2_eco.odb
RELEASE_START_f160 := 5_2_eco.odb
RELEASE_FINISH_a := $(OPENROAD) flow/finish.tcl
RELEASE_FINISH_b := REVB_BASE=$(abspath $(RELEASE_A_BUILD)) $(OPENROAD) flow/revb_finish.tcl
RELEASE_FINISH_c := FLOW_THREADS=$(RELEASE_C_THREADS) $(OPENROAD) flow/finish.tcl
RELEASE_FINISH_f160 := FLOW_THREADS=$(RELEASE_F160_THREADS) $(RELEASE_F160_ENV) $(OPENROAD) flow/finish.tcl

.PHONY: release-check release-check-summary $(addprefix release-check-,$(RELEASE_PARTS))

# All four parts one after another, then the verdict. make signoff runs each part as soon as its level's final
# database stands, beside the other steps, and then the verdict alone.
release-check:
	@status=0; \
	for part in $(RELEASE_PARTS); do \
	  $(MAKE) --no-print-directory release-check-$$part || status=1; \
	done; \
	$(MAKE) --no-print-directory release-check-summary || status=1; \
	exit $$status

# One level: its database must have its release's checksum. Its GDS is compared by XOR on every layer with the GDS
# that the release's own finishing script, taken from the release's commit, streams from the same database, since
# two streams of one database can differ in their bytes; the script's database must have the checksum too. Every
# step runs, any failure fails the part, and the last line of the part's result file is its verdict.
$(addprefix release-check-,$(RELEASE_PARTS)): release-check-%:
	@status=0; part=$*; dir=$(abspath $(RELEASE_CHECK_DIR))/$$part; \
	build=$(RELEASE_BUILD_$*); name=$(RELEASE_NAME_$*); version=$(RELEASE_VERSION_$*); \
	rm -rf $$dir; mkdir -p $$dir/release $$dir/logs $$dir/reports; \
	sum=$$(test -s $$build/final.odb && sha1sum < $$build/final.odb | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_ODB_$*)" ]; then echo "PASS database $$name $$build/final.odb sha1 $$sum, as release $$version"; \
	else echo "FAIL database $$name $$build/final.odb sha1 $${sum:-missing}, release $$version has $(RELEASE_ODB_$*)"; status=1; fi; \
	git archive $(RELEASE_COMMIT_$*) flow constraints designs | tar -x -C $$dir/release \
	  || { echo "FAIL release $$version's scripts could not be taken from commit $(RELEASE_COMMIT_$*)"; status=1; }; \
	ln -s $(abspath $(RELEASE_BUILD_$*))/$(RELEASE_START_$*) $$dir/$(RELEASE_START_$*); \
	if [ $$part = b ]; then \
	  cp $$build/reports/revb_change1_nets.txt $$build/reports/revb_change2_nets.txt $$dir/reports/ || status=1; \
	fi; \
	(cd $$dir/release && BUILD_DIR=$$dir $(RELEASE_FINISH_$*)) > $$dir/logs/finish.log 2>&1 \
	  || { echo "FAIL release $$version's finishing script for $$name"; tail -5 $$dir/logs/finish.log; status=1; }; \
	sum=$$(test -s $$dir/final.odb && sha1sum < $$dir/final.odb | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_ODB_$*)" ]; then echo "PASS database $$name rebuilt by release $$version's scripts has its sha1"; \
	else echo "FAIL database $$name rebuilt by release $$version's scripts has sha1 $${sum:-missing}, not $(RELEASE_ODB_$*)"; status=1; fi; \
	$(KLAYOUT) -b -r scripts/layer_xor.py -rd scope=all -rd first=$$dir/final.gds -rd second=$$build/final.gds \
	  -rd report=$$dir/layer_xor.txt > $$dir/logs/xor.log 2>&1 || status=1; \
	echo "GDS $$name: $$(tail -1 $$dir/logs/xor.log)"; \
	grep -q '^LAYER-XOR PASS' $$dir/logs/xor.log || status=1; \
	if [ $$status -eq 0 ]; then echo "PART PASS $$name as release $$version" > $$dir/result; \
	else echo "PART FAIL $$name as release $$version" > $$dir/result; fi; \
	exit $$status

# The verdict over the four parts' result files: a missing or failed part fails it
release-check-summary:
	@status=0; \
	for part in $(RELEASE_PARTS); do \
	  result=$(RELEASE_CHECK_DIR)/$$part/result; \
	  verdict=$$(tail -1 $$result 2>/dev/null); \
	  case "$$verdict" in \
	    "PART PASS "*) ;; \
	    "") echo "FAIL release check part $$part has no result ($$result)"; status=1 ;; \
	    *) echo "FAIL release check part $$part: $$verdict"; status=1 ;; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "RELEASE-CHECK PASS A's and B's databases and GDS files as release 1.0, C's as release 1.1, the grade's as release 1.2"; \
	else echo "RELEASE-CHECK FAIL"; fi; \
	exit $$status
