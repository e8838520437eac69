# Released final databases and GDS files, against what this checkout builds: revisions A and B of release 1.0,
# revision C of release 1.1, the 160 MHz grade of release 1.2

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

.PHONY: release-check

# Each database must have its release's checksum. The GDS files are compared by XOR on every layer with
# the GDS that the release's own finishing scripts, taken from its commit, stream from the same
# databases, since two streams of one database can differ in their bytes. Every step runs, and any
# failure fails the target.
release-check:
	@status=0; dir=$(abspath $(RELEASE_CHECK_DIR)); \
	rm -rf $$dir; mkdir -p $$dir/release_1.0 $$dir/release_1.1 $$dir/release_1.2 $$dir/a/logs $$dir/b/logs $$dir/b/reports \
	  $$dir/c/logs $$dir/f160/logs; \
	for item in "A $(RELEASE_A_BUILD)/final.odb $(RELEASE_A_ODB) 1.0" "B $(RELEASE_B_BUILD)/final.odb $(RELEASE_B_ODB) 1.0" \
	  "C $(RELEASE_C_BUILD)/final.odb $(RELEASE_C_ODB) 1.1" "grade $(RELEASE_F160_BUILD)/final.odb $(RELEASE_F160_ODB) 1.2"; do \
	  set -- $$item; \
	  sum=$$(test -s $$2 && sha1sum < $$2 | cut -d' ' -f1); \
	  if [ "$$sum" = "$$3" ]; then echo "PASS database $$1 $$2 sha1 $$sum, as release $$4"; \
	  else echo "FAIL database $$1 $$2 sha1 $${sum:-missing}, release $$4 has $$3"; status=1; fi; \
	done; \
	for item in "1.0 $(RELEASE_1_0_COMMIT)" "1.1 $(RELEASE_1_1_COMMIT)" "1.2 $(RELEASE_1_2_COMMIT)"; do \
	  set -- $$item; \
	  git archive $$2 flow constraints designs | tar -x -C $$dir/release_$$1 \
	    || { echo "FAIL release $$1's scripts could not be taken from commit $$2"; status=1; }; \
	done; \
	ln -s $(abspath $(RELEASE_A_BUILD)/5_2_eco.odb) $$dir/a/5_2_eco.odb; \
	ln -s $(abspath $(RELEASE_B_BUILD)/5_eco_change2.odb) $$dir/b/5_eco_change2.odb; \
	ln -s $(abspath $(RELEASE_C_BUILD)/5_2_eco.odb) $$dir/c/5_2_eco.odb; \
	ln -s $(abspath $(RELEASE_F160_BUILD)/5_2_eco.odb) $$dir/f160/5_2_eco.odb; \
	cp $(RELEASE_B_BUILD)/reports/revb_change1_nets.txt $(RELEASE_B_BUILD)/reports/revb_change2_nets.txt $$dir/b/reports/ \
	  || status=1; \
	(cd $$dir/release_1.0 && BUILD_DIR=$$dir/a $(OPENROAD) flow/finish.tcl) > $$dir/a/logs/finish.log 2>&1 \
	  || { echo "FAIL release 1.0's flow/finish.tcl"; tail -5 $$dir/a/logs/finish.log; status=1; }; \
	(cd $$dir/release_1.0 && BUILD_DIR=$$dir/b REVB_BASE=$(abspath $(RELEASE_A_BUILD)) $(OPENROAD) flow/revb_finish.tcl) \
	  > $$dir/b/logs/finish.log 2>&1 || { echo "FAIL release 1.0's flow/revb_finish.tcl"; tail -5 $$dir/b/logs/finish.log; status=1; }; \
	(cd $$dir/release_1.1 && BUILD_DIR=$$dir/c FLOW_THREADS=$(RELEASE_C_THREADS) $(OPENROAD) flow/finish.tcl) \
	  > $$dir/c/logs/finish.log 2>&1 || { echo "FAIL release 1.1's flow/finish.tcl"; tail -5 $$dir/c/logs/finish.log; status=1; }; \
	(cd $$dir/release_1.2 && BUILD_DIR=$$dir/f160 FLOW_THREADS=$(RELEASE_F160_THREADS) $(RELEASE_F160_ENV) \
	  $(OPENROAD) flow/finish.tcl) > $$dir/f160/logs/finish.log 2>&1 \
	  || { echo "FAIL release 1.2's flow/finish.tcl"; tail -5 $$dir/f160/logs/finish.log; status=1; }; \
	for item in "A $(RELEASE_A_BUILD) a $(RELEASE_A_ODB) 1.0" "B $(RELEASE_B_BUILD) b $(RELEASE_B_ODB) 1.0" \
	  "C $(RELEASE_C_BUILD) c $(RELEASE_C_ODB) 1.1" "grade $(RELEASE_F160_BUILD) f160 $(RELEASE_F160_ODB) 1.2"; do \
	  set -- $$item; \
	  sum=$$(test -s $$dir/$$3/final.odb && sha1sum < $$dir/$$3/final.odb | cut -d' ' -f1); \
	  if [ "$$sum" = "$$4" ]; then echo "PASS database $$1 rebuilt by release $$5's scripts has its sha1"; \
	  else echo "FAIL database $$1 rebuilt by release $$5's scripts has sha1 $${sum:-missing}, not $$4"; status=1; fi; \
	  $(KLAYOUT) -b -r scripts/layer_xor.py -rd scope=all -rd first=$$dir/$$3/final.gds -rd second=$$2/final.gds \
	    -rd report=$$dir/$$3/layer_xor.txt > $$dir/$$3/logs/xor.log 2>&1 || status=1; \
	  echo "GDS $$1: $$(tail -1 $$dir/$$3/logs/xor.log)"; \
	  grep -q '^LAYER-XOR PASS' $$dir/$$3/logs/xor.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "RELEASE-CHECK PASS A's and B's databases and GDS files as release 1.0, C's as release 1.1, the grade's as release 1.2"; \
	else echo "RELEASE-CHECK FAIL"; fi; \
	exit $$status
