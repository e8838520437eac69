# Placement of halite_fcmp: global placement, spares, scan chains, repair and legalization

set build $::env(BUILD_DIR)
set design_source $build/2_pdn.odb
source flow/setup.tcl
set flow_scan_free 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reports

# Revision B reserve
# The offset register's D inputs must keep 2.5 ns of setup slack for revision B's row padding, so
# placement and repair see them 2.5 ns tighter than the clock asks. The reports drop this again.
set offset_pins [get_pins $offset_register_pattern]
reserve_offset_slack $offset_pins

# Global placement
# Timing-driven placement reweights the worst nets as it spreads the cells; the target density
# leaves room in the SRAM channels for the repair buffers that follow.
global_placement -timing_driven -routability_driven -density 0.62

# Port buffers
# They go in before the spare grid, so that the grid's last pass gives a group to any of them that
# lies beyond a group's reach: added after it, four AHB read-data buffers at the south edge were 80.5
# to 81 um from the nearest group (run a08).
buffer_ports -inputs -outputs

# Tie cells next to their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Spares and scan
source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect

# Legalize, then repair slew, capacitance, fanout and long wires
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -max_buffer_percent 10

# repair_timing can string dozens of rebuffer cells along one side path and then fail on it, so we
# take its rebuffers out again and let a second pass size gates only
set rebuffers [get_cells -quiet rebuffer*]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
}
repair_timing -setup -setup_margin 0.1 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin on its net, repair buffers included
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "unconnected supply pins: [lrange $unconnected 0 9] ([llength $unconnected] in all)"
}

# SRAM clock advance
# The clock tree stage takes the 16 SRAM clock pins off clk_pix's register tree and drives them
# from a branch tapped about 0.7 ns ahead of the flops at the slow corner, which covers the SRAM
# inputs' 0.9 to 1.0 ns hold time without delay cells.

# Placed timing in functional mode, slow corner, ideal clocks
release_offset_slack $offset_pins
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
set reports $build/reports
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_checks -corner slow -path_delay max -to $offset_pins -digits 3 \
  > $reports/place_offset_register.txt
report_tns -digits 3 > $reports/place_summary.txt
report_wns -digits 3 >> $reports/place_summary.txt
report_worst_slack -max -digits 3 >> $reports/place_summary.txt
report_worst_slack -min -digits 3 >> $reports/place_summary.txt
set offset_path [lindex [find_timing_paths -corner slow -path_delay max -to $offset_pins] 0]
set offset_slack [sta::time_sta_ui [$offset_path slack]]
puts [format "offset register setup slack: %.3f ns" $offset_slack]
set handle [open $reports/place_summary.txt a]
puts $handle [format "offset register setup slack %.3f ns" $offset_slack]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt

write_db $build/3_place.odb
