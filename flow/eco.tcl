# Post-route ECO of halite_fcmp: sizing and hold buffers on extracted parasitics

set start_time [clock seconds]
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

# Global routes of the routed database
# Load the stored guides into the global router before the incremental route starts. A session that
# opens a routed database holds no global routes, so removing a buffer whose pins lie in two gcells
# found no segment to join its two nets at (GRT-0703 on run a07's route, buffer wire24798).
estimate_parasitics -global_routing

# Parasitics
# Placement estimates go under the SPEF, so that a net that the repair creates or changes is estimated
# from its pins and not left with no wire at all (EST-0027). The resizer estimates a net again from
# placement once it touches it, so both are read again before each repair pass. That also clears the
# nets that our own sizing marked for estimation, which repair_timing refuses (EST-0104).
proc read_routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast typ} {
    read_spef -corner $corner $::build/${::parasitics}_$corner.spef
  }
}
read_routed_parasitics

proc timing_summary {handle label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $handle [format "%s: %s %s worst slack %.3f ns, tns %.3f ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
  flush $handle
}

# Slew and capacitance misses at every corner, as the timer reports them
proc electrical_report {} {
  set text ""
  foreach corner {slow fast typ} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    append text [sta::redirect_string_end]
  }
  return $text
}

set summary [open $reports/eco_${round}_summary.txt w]
timing_summary $summary "before repair"
puts $summary "before repair: [regexp -all VIOLATED [electrical_report]] slew and capacitance pin misses"
flush $summary

# Revision B reserve, as in every earlier stage
set offset_pins [get_pins $offset_register_pattern]
reserve_offset_slack $offset_pins

remove_fillers

# Cells before repair: master, place and each signal pin's net
# Supply pins are left out, because the routed database still has clock and repair buffers whose
# supply pins global_connect has not joined yet, and joining them moves no wire.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

global_route -start_incremental

# Runs of repair buffers in series
# repair_timing at global route can string repair buffers one behind another along a path and then
# fail on it. In run a26 the grade's global route left 23 rebuffer cells in series, 2.8 ns at the slow
# corner, on lane 1's prefetch path into read_pending_descriptor, the grade's only setup miss at
# sign-off. Each run of four or more rebuffer cells, each the only load of the one before, is taken
# out here, before any sizing, and its loads' nets are routed again with the rest. On run a26's final
# databases revisions A and C had no such run of two or more, and the derivative one of three.
proc buffer_runs {shortest} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]] && [regexp {^sg13g2_buf_\d+$} [[$load getMaster] getName]]} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set runs {}
  dict for {head successor} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set run [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend run $name
    }
    if {[llength $run] >= $shortest} {
      lappend runs $run
    }
  }
  return $runs
}
# The netlist is edited in the database: the resizer's remove_buffers stopped on run a26's grade with
# GRT-0703, no routed segment at a removed buffer's pin. The run's last load moves to the net in front of
# the run, and the buffers and the nets between them are destroyed with their wires.
proc remove_run {run} {
  set first [$::block findInst [lindex $run 0]]
  set last [$::block findInst [lindex $run end]]
  set input [[$first findITerm A] getNet]
  set load {}
  foreach iterm [[[$last findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set between {}
  foreach name $run {
    set inst [$::block findInst $name]
    lappend between [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
  $load disconnect
  $load connect $input
  foreach name $run {
    odb::dbInst_destroy [$::block findInst $name]
  }
  foreach net $between {
    odb::dbNet_destroy $net
  }
}
set buffer_runs [buffer_runs 4]
set run_cells [concat {*}$buffer_runs]
foreach run $buffer_runs {
  remove_run $run
}
set run_removed 0
foreach name $run_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr run_removed
  }
}
puts $summary "repair buffers in series: [llength $buffer_runs] runs of four or more, $run_removed of their\
  [llength $run_cells] cells removed ([join [lmap run $buffer_runs {expr {[llength $run]}}] {, }])"
flush $summary
if {$run_removed > 0} {
  read_routed_parasitics
}

# Slew and capacitance by sizing
# repair_design would buffer, so each pass takes the driver of every net that misses a limit one
# drive strength up within its family (sg13g2_nor2_1 to sg13g2_nor2_2). A driver already at the top
# of its family, an SRAM or a port keeps its miss, and the summary counts what is left.
sta::redirect_string_begin
rsz::report_dont_use
set dont_use [lrange [sta::redirect_string_end] 3 end]
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*)_(\d+)$} [$master getName] -> family strength] && [$master getName] ni $dont_use} {
      dict lappend masters $family [list $strength $master]
    }
  }
}

proc miss_drivers {} {
  set drivers [dict create]
  foreach line [split [electrical_report] \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)/([^/\s]+)\s} $line -> inst_name term]} {
      continue
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$net getSigType] ne "CLOCK" && ![[$driver getInst] isDoNotTouch]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $drivers]
}

set electrical_sized 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set sized 0
  foreach inst [miss_drivers] {
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family strength] || ![dict exists $masters $family]} {
      continue
    }
    foreach candidate [lsort -index 0 -integer [dict get $masters $family]] {
      lassign $candidate candidate_strength master
      if {$candidate_strength > $strength} {
        incr sized [$inst swapMaster $master]
        break
      }
    }
  }
  incr electrical_sized $sized
  if {$sized == 0} {
    break
  }
}
puts $summary "electrical sizing: $electrical_sized steps up, [regexp -all VIOLATED [electrical_report]] pin misses left"
flush $summary

# SRAM outputs near their limit
# An SRAM can't be sized, so a net that it drives near its limit gets a buffer beside the pin. On run
# a09's route lane 1's FIFO output B_DOUT[29] drove 70 fF to a repeater 220 um east, by a wire that the
# global route had estimated under the limit. On run a11's, sign-off read lane 3's B_DOUT[2] at 64.76 fF,
# which our extraction had under the limit, so we act at 90% of the 64 fF that the kit's SRAM views give
# every output at every corner. The parasitics are read again first: a load queried on nets that the
# sizing above left for estimation stops the next estimate with EST-0104.
set sram_load_limit [expr {0.9 * 64e-15}]
read_routed_parasitics
set slow_scene [sta::find_scene slow]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$pin net] capacitance $slow_scene max] < $sram_load_limit} {
      continue
    }
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {[$box yMax] - $y < $y - [$box yMin]} {
      set y [expr {[$box yMax] + 5 * $dbu}]
    } else {
      set y [expr {[$box yMin] - 5 * $dbu}]
    }
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 -buffer_name eco_sram_buffer \
      -net_name eco_sram_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr sram_buffers
  }
}
read_routed_parasitics
puts $summary "SRAM output buffers: $sram_buffers, [regexp -all VIOLATED [electrical_report]] pin misses left"
flush $summary

# Fanout with antenna diodes counted
# The chip's timer counts an antenna diode as a load against the cells' fanout limit of 8. On run w03 the
# antenna repair in routing gave a repeater (place13900/X) four diodes beside its six loads, and the hand-off
# extraction read a fanout of 10 there. With ECO_FANOUT_SPLIT set to 1, each net whose driver misses the limit
# has its loads, diodes among them, taken in order of distance from the driver, and the farther half moves behind
# a new buffer at their centre, so that a diode stays on the net with the gates beside it. Every level's build sets
# it (Makefile).
set fanout_split [expr {[info exists ::env(ECO_FANOUT_SPLIT)] && $::env(ECO_FANOUT_SPLIT) eq "1"}]
proc fanout_report {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  return [sta::redirect_string_end]
}
# The driver pins that miss the limit, as {pin net} pairs; a miss on a port or an unknown pin has net NULL
proc fanout_misses {} {
  set misses {}
  foreach line [split [fanout_report] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s} $line -> pin_name]} {
      error "unparsed line in the fanout report: $line"
    }
    set net NULL
    set slash [string last / $pin_name]
    if {$slash > 0} {
      # The report names instances without escapes, the database with its brackets escaped: run a26's
      # revision A missed on gen_prefetch[2].u_prefetch.read_word[12]$_DFF_P_/Q, which the plain name
      # did not find, so the miss was taken for a port's and the ECO stopped
      set inst_name [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    lappend misses [list $pin_name $net]
  }
  return $misses
}
proc split_fanout {net} {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  if {!$found} {
    error "the driver of [$net getName] has no pin shape"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "a load of [$net getName] has no pin shape"
    }
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set count [llength $loads]
  # Up to 15 loads, the nearer half stays (at most 7, and the buffer makes 8). From 16 on, the driver keeps
  # 8 - groups loads and the rest go in groups of at most 8, each behind a buffer of its own: run a24's revision A
  # had a repeater with 8 diodes beside its 8 gates, and one buffer for the farther half left the driver at 9.
  if {$count <= 15} {
    set groups [list [lrange $loads [expr {$count / 2}] end]]
  } else {
    set group_count 1
    while {$count - (8 - $group_count) > 8 * $group_count} {
      incr group_count
    }
    set far [lrange $loads [expr {8 - $group_count}] end]
    set size [expr {([llength $far] + $group_count - 1) / $group_count}]
    set groups {}
    for {set first 0} {$first < [llength $far]} {incr first $size} {
      lappend groups [lrange $far $first [expr {$first + $size - 1}]]
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  foreach far $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign $load distance name x y
      lappend pins [sta::find_pin $name]
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_2 -buffer_name eco_fanout_buffer \
      -net_name eco_fanout_net -location [list [expr {$sum_x / double([llength $far]) / $dbu}] \
        [expr {$sum_y / double([llength $far]) / $dbu}]]
  }
  return [llength $groups]
}
if {$fanout_split} {
  set fanout_buffers 0
  set fanout_nets 0
  set fanout_left {}
  foreach miss [fanout_misses] {
    lassign $miss pin_name net
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      lappend fanout_left $pin_name
      continue
    }
    incr fanout_buffers [split_fanout $net]
    incr fanout_nets
  }
  read_routed_parasitics
  puts $summary "fanout with diodes counted: $fanout_nets nets split by $fanout_buffers buffers, [llength $fanout_left] misses\
    left on ports or clock nets ([join $fanout_left {, }]), [llength [fanout_misses]] misses now"
  flush $summary
}

# Setup by sizing
# Buffering, buffer removal, cloning and pin swaps stay off: the first three change the netlist of
# routed nets, and a swapped pin no longer matches its net in the SPEF that the next pass reads.
set worst [sta::worst_slack_scene [sta::find_scene slow] max]
for {set pass 1} {$pass <= 3} {incr pass} {
  read_routed_parasitics
  repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap
  read_routed_parasitics
  set previous $worst
  set worst [sta::worst_slack_scene [sta::find_scene slow] max]
  puts $summary [format "setup pass %d: slow setup worst slack %.3f ns on the routed parasitics" $pass \
    [sta::time_sta_ui $worst]]
  flush $summary
  if {$worst - $previous < 1e-12} {
    break
  }
}

# Hold by buffers
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
timing_summary $summary "after repair, new nets estimated from placement"

# Legalize the new and resized cells only
# Every other cell is locked, so that its wires stay valid.
set changed [dict create]
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added [expr {[dict size $changed] - $resized}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New cells' supply pins join the rails before routing
global_connect

# Reroute what changed
# Every net of a new, resized or moved cell loses its wire. On a cell that only gained a hold buffer,
# only the pin's old and new nets do, so the clock and the other pins of that flop or SRAM keep their
# wires. The router rebuilds them from new guides and leaves the rest.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}
set moved 0
set rewired 0
set removed 0
dict for {name info} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $info master location pins
  if {$location ne [$inst getLocation] && ![dict exists $changed $name]} {
    dict set changed $name $inst
    incr moved
  }
  if {[dict exists $changed $name]} {
    continue
  }
  set now [pin_nets $inst]
  if {$pins ne $now} {
    incr rewired
    foreach {term old_net} $pins {
      set new_net [dict get $now $term]
      if {$new_net ne $old_net} {
        touch [$block findNet $old_net]
        touch [$block findNet $new_net]
      }
    }
  }
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts $summary [format "repair: %d cells resized, %d added, %d removed, %d moved, %d with a pin on a new net, %d nets rerouted" \
  $resized $added $removed $moved $rewired [dict size $touched]]
flush $summary
if {$removed != $run_removed} {
  error "the repair removed $removed cells, and this stage must only size and add, besides the $run_removed repair buffers\
    in series"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed route
# The router can be left with a few shorts between a rerouted net and a wire that it kept. On run
# a07's route 10 were left at iteration 29 and still 8 at iteration 46, at up to 7 minutes an
# iteration, so each route stops at iteration 30. The nets named in its report then lose their wires too and are routed
# again from their guides, twice at most. The router writes its report only when it ends, so a
# missing file is a failure too.
set drc_report $reports/eco_${round}_drc.rpt
proc drc_nets {} {
  if {![file exists $::drc_report]} {
    error "no report from the detailed router ($::drc_report)"
  }
  set handle [open $::drc_report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] [dict keys $nets]]
}
# The router can also stop with DRT-1231, a pin without an access point, on a net that the repair did not touch
# (run f03's repair after routing: a tied SRAM input). The pins it names lose their nets' wires, and the route starts
# again from the guides, twice at most. Any other error stops the stage, and so does DRT-1231 with no pin named or
# with a pin that is not in the database.
proc access_pin_nets {output} {
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is not a connected pin"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}
proc detailed_route_access {} {
  for {set attempt 0} {1} {incr attempt} {
    set ::route_output ""
    # tee expands its command as a list, so the command is built as one
    if {![catch {tee -variable ::route_output \
        [list detailed_route -output_drc $::drc_report -droute_end_iter 30 -verbose 1]} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt >= 2} {
      error $message
    }
    set nets [access_pin_nets $::route_output]
    if {[dict size $nets] == 0} {
      error "$message, with no pin named in the router's output"
    }
    puts $::summary "detailed route: DRT-1231 on [dict size $nets] nets ([join [dict keys $nets] {, }]), routed again"
    flush $::summary
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $::drc_report
  }
}
proc route_clean {} {
  file delete $::drc_report
  detailed_route_access
  for {set retry 1} {$retry <= 2} {incr retry} {
    lassign [drc_nets] count names
    if {$count == 0} {
      break
    }
    puts $::summary "detailed route: $count violations, [llength $names] nets routed again"
    flush $::summary
    foreach name $names {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $::drc_report
    detailed_route_access
  }
}
route_clean

# Antennas
# Each round of repair reroutes the nets that it touched.
set antenna_report $reports/eco_${round}_antennas.txt
set rounds 0
while {[check_antennas -report_file $antenna_report] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  route_clean
  incr rounds
}

# A net that three rounds leave in violation gets diodes only, with a margin on the ratio. In run w03 the
# default repair added one diode a round to a repeater's input and the reroute brought back the same
# Metal3 run each time, at a ratio of 262 against 200.
while {[check_antennas -report_file $antenna_report] && $rounds < 5} {
  repair_antennas sg13g2_antennanp -diode_only -ratio_margin 30
  route_clean
  incr rounds
}

# Routing layers by the kit's deck
# The router's own check passed run w03's repair, and sign-off's drc then found Metal2 space (M2.b) at a 5 nm jog
# between a Via1 and a Via2 of one net (net12845). With ECO_METAL_CHECK set to 1, the stage streams its database,
# runs the kit's deck on the tables of Metal1 to Metal5 and their vias (scripts/metal_markers.py), and routes the
# nets at each marker again from their guides, twice at most, with an antenna round after each. Routed again in
# this way, w03's net12845 had no jog. The markers of the last pass go into the summary; the final GDS is judged by
# sign-off's drc. Every level's build sets it (Makefile).
set metal_check [expr {[info exists ::env(ECO_METAL_CHECK)] && $::env(ECO_METAL_CHECK) eq "1"}]
set metal_left 0
proc metal_markers {pass} {
  set check_dir $::build/eco_${::round}_metal_$pass
  file delete -force $check_dir
  file mkdir $check_dir
  write_def $check_dir/check.def
  stream_gds $::block $check_dir/check.def $check_dir/check.gds $check_dir/stream.log
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set output [exec $python scripts/metal_markers.py --gds $check_dir/check.gds --def $check_dir/check.def \
    --top [$::block getName] --run-dir $check_dir --jobs 4 2>@1]
  set count -1
  set nets [dict create]
  foreach line [split $output \n] {
    if {[regexp {^markers (\d+)$} $line -> count]} {
      continue
    }
    if {![regexp {^marker (\S+) (\S+) (\S+)(.*)$} $line -> rule x y names]} {
      error "unparsed line from scripts/metal_markers.py: $line"
    }
    puts $::summary "metal check pass $pass: $rule at ($x, $y) on [expr {[llength $names] ? [join $names {, }] : {no routed net}}]"
    foreach name $names {
      dict set nets $name 1
    }
  }
  if {$count < 0} {
    error "scripts/metal_markers.py gave no count of markers"
  }
  file delete $check_dir/check.def $check_dir/check.gds
  flush $::summary
  return [list $count [dict keys $nets]]
}
if {$metal_check} {
  source flow/stream.tcl
  for {set pass 1} {1} {incr pass} {
    lassign [metal_markers $pass] metal_left names
    if {$metal_left == 0 || $pass > 2} {
      break
    }
    set rerouted 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "the metal check names net $name, which is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts $summary "metal check pass $pass: $metal_left markers, $rerouted nets routed again"
    flush $summary
    route_clean
    if {[check_antennas -report_file $antenna_report]} {
      repair_antennas sg13g2_antennanp -diode_only -ratio_margin 30
      route_clean
    }
  }
  puts $summary "metal check: $metal_left markers left by the kit's deck"
}
global_connect
check_placement -verbose

# Route and antenna result
# A database that fails is kept beside the output for inspection.
set drc_count [lindex [drc_nets] 0]
set antenna_nets [check_antennas -report_file $antenna_report]
puts $summary "route: $drc_count router violations, $antenna_nets antenna violations after $rounds rounds of repair"
# The antenna rounds above add diodes too, so the fanout is counted again once they end
set fanout_count 0
if {$fanout_split} {
  set fanout_count [llength [fanout_misses]]
  puts $summary "fanout with diodes counted after routing: $fanout_count misses"
}
puts $summary [format "run time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
close $summary
if {$drc_count > 0 || $antenna_nets > 0 || $fanout_count > 0} {
  write_db $build/[file rootname $::env(ECO_TO)]_failed.odb
  error "ECO route not clean: $drc_count router violations, $antenna_nets antenna violations,\
    $fanout_count fanout misses with diodes counted"
}
write_db $build/$::env(ECO_TO)
