# Routing of halite_fcmp: global route, repair on its parasitics, antennas, detailed route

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

# Revision B reserve
# As in placement and after the tree, the offset register's D inputs are repaired 2.5 ns tighter
# than the clock asks.
set offset_pins [get_pins $offset_register_pattern]
set_max_delay [expr {7.142 - 0.21 - 2.5}] -to $offset_pins

# Repair on global-route parasitics
# A net whose cells sit on both sides of an SRAM strip detours through a gap and can come out
# several hundred microns long, so repair may buffer here. The nets that it touched are rerouted.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_buffer_percent 2
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antennas
# Diodes go in after global routing, where each net's layers are known, and a margin of 30% leaves
# room for the detailed router's own choice of layers.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Timing at global route in functional mode
unset_path_exceptions -to $offset_pins
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/grt_hold.txt
set summary [open $reports/grt_summary.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $summary [format "%s %s worst slack %.3f ns, tns %.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
  }
}
set offset_path [lindex [find_timing_paths -corner slow -path_delay max -to $offset_pins] 0]
puts $summary [format "offset register setup slack %.3f ns" [sta::time_sta_ui [$offset_path slack]]]
puts $summary [format "design area %.0f um2, SRAMs included" [expr {[rsz::design_area] * 1e12}]]
close $summary
write_db $build/5_1_grt.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas after detailed route
# Each round of repair reroutes the nets that it touched.
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}
check_placement -verbose
write_db $build/5_route.odb
