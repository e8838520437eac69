# Flow settings and stage scripts of the derivative where revision C's would change
# The row padding is in the RTL, so the offset register keeps no reserve. The SRAMs are clocked 0.8 ns ahead
# of their flops at slow, the middle of the window in reports/place_sram_window.txt: with ideal clocks the
# write data of both SRAM kinds needs about 0.63 ns of advance for hold, and the FIFOs' enables keep their
# setup up to about 0.96 ns. Both SRAM kinds are 256x32, so the checks find the line buffers by name.
WIDE_LINE_BUFFERS := *u_line_buffer*
WIDE_ENV := OFFSET_RESERVE_NS=0 SRAM_ADVANCE_NS=0.8 FLOORPLAN_LINE_BUFFERS='$(WIDE_LINE_BUFFERS)' \
  HOLD_LINE_BUFFERS='$(WIDE_LINE_BUFFERS)'
WIDE_SCRIPTS := FLOORPLAN_TCL=flow/wide_floorplan.tcl PLACE_TCL=flow/wide_place.tcl PLACE_EXTRA=flow/wide_spares.tcl \
  CTS_TCL=flow/wide_cts.tcl CTS_EXTRA=flow/revc_cts.tcl

# Path-class accounts at placement (ideal clocks, endpoints below 0.36 ns, 5% of the period) and after the
# clock tree (propagated clocks, below 0.6 ns, what global routing takes), and the synthesized area against
# the 52% start. Where the tree's skew leaves the line buffers' write data short of hold at fast, the tree
# stage's repair adds delay cells, so the start account holds one sg13g2_dlygate4sd3_1 for each of those pins.
WIDE_HOLD_BUDGET := $(WIDE_LINE_BUFFERS) 1 sg13g2_dlygate4sd3_1
.PHONY: wide-account wide-spare-check
wide-account:
	@mkdir -p $(WIDE_DIR)/reports
	$(WIDE_ENV) FLOW_THREADS=$(WIDE_THREADS) START_DB=$(WIDE_DIR)/1_floorplan.odb \
	  START_REPORT=$(WIDE_DIR)/reports/start_account.txt START_HOLD_BUDGET='$(WIDE_HOLD_BUDGET)' \
	  $(OPENROAD) scripts/start_account.tcl
	$(WIDE_ENV) FLOW_THREADS=$(WIDE_THREADS) ACCOUNT_DB=$(WIDE_DIR)/3_place.odb ACCOUNT_SLACK=0.36 \
	  ACCOUNT_REPORT=$(WIDE_DIR)/reports/path_account_place.txt $(OPENROAD) scripts/path_account.tcl
	$(WIDE_ENV) FLOW_THREADS=$(WIDE_THREADS) ACCOUNT_DB=$(WIDE_DIR)/4_cts.odb ACCOUNT_SLACK=0.6 \
	  ACCOUNT_REPORT=$(WIDE_DIR)/reports/path_account_cts.txt $(OPENROAD) scripts/path_account.tcl

# Spare share, reach, clocks and chains on the placed database
wide-spare-check:
	$(MAKE) --no-print-directory spare-check CHECKS_PLACED_DB=$(WIDE_DIR)/3_place.odb
