# Global route of halite_fcmp, timing closure on its parasitics, and antenna diodes

set build $::env(BUILD_DIR)
set design_source $build/4_cts.odb
source flow/setup.tcl
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build/reports
file mkdir $reports

# Layers
# Signals stay on Metal1 to Metal5, the specification's top signal layer. The global router plans
# on Metal2 and up, and the detailed router reaches the cells' Metal1 pins from there.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity
# Metal2 and Metal4 are the only upright layers, and the SRAM strips block both, so every
# north-south net crosses a strip in the gaps beside its SRAMs. At 0.65 on Metal2 and 0.15 on
# Metal4 those gaps overflowed (1,639 on the first global route), so both layers keep more of their
# tracks here. Metal2 carries the rows' pin access, and the router leaves a quarter of it to the
# detailed router. At 0.4 one placement routed and the next overflowed by 25 at the SRAMs' edges
# beside lane 2's gap, and at 0.3 by 9 (runs a06 and a07). A region adjustment over the bands
# between the strips, with none in the gaps, made the router count Metal2 at 126 times its tracks.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1

# Global route
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_db $build/5_1_grt_failed.odb
  error $message
}
estimate_parasitics -global_routing

proc slack_line {label} {
  set line $label
  foreach corner {slow fast} {
    foreach side {max min} {
      append line [format " %s %s %.3f ns (tns %.3f)," $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
  return [string trimright $line ,]
}
set closure_log [list [slack_line "before repair:"]]
puts [lindex $closure_log end]

# Revision B reserve
# As in placement and after the tree, the offset register's D inputs are repaired 2.5 ns tighter
# than the clock asks.
set offset_pins [get_pins $offset_register_pattern]
reserve_offset_slack $offset_pins

# Closure on global-route parasitics
# Setup is repaired with a margin that stands for what detailed routing and extraction take away
# from the global-route figure on the worst endpoints (doc/plan.rst, section Timing closure): on
# run a08's route the worst of those endpoints lost 0.453 ns once extracted, so the margin is 0.45.
# Capacitance keeps a margin of 25%: lane 1's FIFO output B_DOUT[29] read under 90% of its 64 fF
# limit here and 68.7 fF at the slow corner once extracted (run a08). The scan controls stay free,
# so shift paths get their hold buffers here too. Up to three rounds run while setup or hold still
# fails; each one reroutes the nets that it touched.
set setup_margin 0.45
set hold_margin 0.08
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 25
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend closure_log [slack_line "after round $round:"]
  puts [lindex $closure_log end]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
  if {$setup >= 0 && $hold >= 0} break
}

# Antennas
# Diodes go in after global routing, where each net's layers are known, and a margin of 30% leaves
# room for the detailed router's own choice of layers.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# Diodes are loads too
# Two diodes on a net that repair had left at its fanout limit of 8 gave it 10 (run a09's first global
# route), so the electrical repair runs once more behind the antenna repair. It works on placement
# estimates, since the resizer stops on the parasitics that the antenna repair left stale (EST-0104).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 25
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_antennas
check_placement -verbose
write_db $build/5_1_grt.odb

# Timing at global route in functional mode
release_offset_slack $offset_pins
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/grt_hold.txt
report_checks -corner slow -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/grt_hold_slow.txt

# The 100 worst setup endpoints, for comparison with the extracted database
set handle [open $reports/grt_endpoints.txt w]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  puts $handle [format "%s %.4f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
close $handle

set summary [open $reports/grt_summary.txt w]
foreach line $closure_log {
  puts $summary $line
}
puts $summary [slack_line "functional mode:"]
set offset_path [lindex [find_timing_paths -corner slow -path_delay max -to $offset_pins] 0]
puts $summary [format "offset register setup slack %.3f ns" [sta::time_sta_ui [$offset_path slack]]]
puts $summary [format "design area %.0f um2, SRAMs included" [expr {[rsz::design_area] * 1e12}]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_summary.txt
