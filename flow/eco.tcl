# Post-route repair of halite_fcmp on extracted parasitics, as an ECO on the routed database
#
# Repair before detailed routing sees only the global route's estimate. Nets that the detailed
# router lengthens, and cells sized for the estimate, then miss slew, capacitance and setup at
# sign-off (run a05: -1.756 ns, 29 slew and 10 capacitance misses). This stage repairs on the
# routed database's extracted parasitics (flow/extract.tcl), moves only the new and resized
# cells, and reroutes only the nets that they touch. On run a06's route it took setup from -4.730
# to -1.859 ns and mended hold. On run a07's route the incremental global route stopped it with
# GRT-0703 (no segment at a pin), so the final views are made from the routed database until
# that is solved; make eco runs it on its own.

set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set parasitics $::env(ECO_PARASITICS)
set design_source $build/$::env(ECO_FROM)
source flow/setup.tcl
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build/reports
file mkdir $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Parasitics of the routed database
# Placement estimates come first, so that a net that the repair creates or changes is estimated
# from its pins. Without any estimates the resizer sized new nets on no wire at all, and fanout
# buffers of sg13g2_buf_1 came out driving 0.4 to 0.9 pF once routed. With global-route estimates
# hold repair left its misses and the incremental global route of the touched nets overflowed
# (all three seen on run a06's route).
estimate_parasitics -placement
foreach corner {slow fast typ} {
  read_spef -corner $corner $build/${parasitics}_$corner.spef
}

proc timing_summary {handle label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $handle [format "%s: %s %s worst slack %.3f ns, tns %.3f ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
}

set summary [open $reports/eco_${round}_summary.txt w]
timing_summary $summary "before repair"
flush $summary

# Revision B reserve, as in every earlier stage
set offset_pins [get_pins $offset_register_pattern]
set_max_delay [expr {7.142 - 0.21 - 2.5}] -to $offset_pins

# Cells before repair: master, place and each pin's net
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

# Repair
# Slew and capacitance first, then setup and hold, with an incremental global route beside them
# that gives the touched nets their guides. The margins are small, since these parasitics are the
# routed ones.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.02 -max_buffer_percent 2
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2

# Legalize the new and resized cells only
# Every other cell is locked, so that its wires stay valid.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name $inst
  }
}
set resized [dict size $changed]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Reroute what changed
# Nets on a new, resized or moved cell, or on a cell whose pins were swapped, lose their wires. The
# router rebuilds them from new guides and leaves the rest.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![dict exists $before $name]} continue
  lassign [dict get $before $name] master location pins
  if {$location ne [$inst getLocation] || $pins ne [pin_nets $inst]} {
    dict set changed $name $inst
  }
}
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts $summary [format "repair: %d cells new or resized, %d moved or with swapped pins, %d nets rerouted" \
  $resized [expr {[dict size $changed] - $resized}] [dict size $touched]]
flush $summary
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/eco_${round}_antennas.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/eco_${round}_drc.rpt -verbose 1
  incr rounds
}
check_placement -verbose
write_db $build/$::env(ECO_TO)

close $summary
