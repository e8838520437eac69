# Placement of halite_fcmp_wide: revision C's placement with the derivative's spare groups and the SRAM input window

set build $::env(BUILD_DIR)
set design_source $build/2_pdn.odb
source flow/setup.tcl
set flow_scan_free 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reports

# The derivative carries revision B's row padding in its RTL, so it keeps no reserve on the offset
# register (OFFSET_RESERVE_NS is 0) and these calls change nothing.
set offset_pins [get_pins $offset_register_pattern]
reserve_offset_slack $offset_pins

# Global placement
# Timing-driven placement reweights the worst nets as it spreads the cells; the target density
# leaves room in the SRAM channels for the repair buffers that follow.
global_placement -timing_driven -routability_driven -density 0.62

# Lane registers off their channel
# A lane's cells belong in the channel that its SRAMs' pins face. In this outline the placer pulls a
# few of lanes 0 and 1's FIFO status registers under the southern strips, toward the pixel input's
# ready logic, where their nets would cross two strips west of the east crossing (run w02). We move
# any lane cell found between other strips, short of the last 200 um of its own strip, east of the
# strips into the crossing, at the same height, before the cells are legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {lane\w*\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  set box [$inst getBBox]
  if {[dict exists $strip_boxes $lane]} {
    lassign [dict get $strip_boxes $lane] x0 y0 x1 y1
    dict set strip_boxes $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set strip_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set north_channel [list [lindex [dict get $strip_boxes 1] 3] [lindex [dict get $strip_boxes 0] 1]]
set south_channel [list [lindex [dict get $strip_boxes 3] 3] [lindex [dict get $strip_boxes 2] 1]]
set crossing_x [expr {[lindex [dict get $strip_boxes 0] 2] + 20 * $dbu}]
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_(lane|prefetch)\\?\[(\d+)\\?\]\.} [$inst getName] -> kind lane]} continue
  lassign [dict get $strip_boxes $lane] x0 y0 x1 y1
  lassign [expr {$lane < 2 ? $north_channel : $south_channel}] bottom top
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x0 || $x > $x1 - 200 * $dbu || ($y >= $bottom && $y <= $top) || ($y >= $y0 && $y <= $y1)} continue
  $inst setLocation $crossing_x [$box yMin]
  lappend moved [$inst getName]
}
puts "place: [llength $moved] lane cells moved into the east crossing: $moved"

# Port buffers
# They go in before the spare grid, so that the grid's last pass gives a group to any of them that
# lies beyond a group's reach: added after it, four AHB read-data buffers at the south edge were 80.5
# to 81 um from the nearest group (run a08).
buffer_ports -inputs -outputs

# Tie cells next to their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Shared ties
# repair_tie_fanout gives every load a tie of its own, 6,147 of them on the reset pins of flops
# without reset in revision A. Ties of one kind in the same 20 um square serve up to 8 loads from the
# first of them, and the rest are removed.
set block [ord::get_db_block]
set square [expr {20 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach master {sg13g2_tielo sg13g2_tiehi} {
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $square}] [expr {$y / $square}]] [list [$inst getName] $inst]
  }
  dict for {bin ties} $bins {
    set kept ""
    set loads 0
    foreach item [lsort -index 0 $ties] {
      set inst [lindex $item 1]
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {$kept eq "" || $loads + [llength $sinks] > 8 || [llength [$net getBTerms]]} {
        set kept $net
        set loads [llength $sinks]
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $kept
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "place: $removed tie cells shared with a neighbour"

# Spares and scan
source flow/wide_spares.tcl
source flow/scan_stitch.tcl
global_connect

# Legalize, then repair slew, capacitance, fanout and long wires
# Long wires get repeaters 400 um apart at most. On run c03 two nets of about 800 um from a prefetch
# read register each took five and eight antenna diodes in the repair after detailed routing, which
# put their fanout at 10 and 11 against the limit of 8 once the diodes are counted as loads, as the
# chip's timer counts them. A repeater halves the metal that any one gate sees.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400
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

# SRAM input window
# The clock tree stage clocks the SRAMs ahead of their flops by SRAM_ADVANCE_NS at the slow corner.
# With ideal clocks, each SRAM input class's hold slack says how much advance it needs, and its setup
# slack how much it can give. Line-buffer write data is a class of its own: the 256x32 macro asks up
# to 0.22 ns more data hold at slow than the 256x16 did, and 0.08 ns more at fast. At the fast corner
# the tree gives about 40% of the slow advance, as revision C's does, so the report counts the pins that
# the advance leaves short at either corner, which the tree stage's hold repair then gives delay cells.
set advance [expr {[info exists ::env(SRAM_ADVANCE_NS)] ? $::env(SRAM_ADVANCE_NS) : 0.65}]
set fast_advance [expr {0.4 * $advance}]
proc sram_input_class {inst pin} {
  set line_buffer [string match *u_line_buffer* $inst]
  switch -glob $pin {
    *_DIN* { return [expr {$line_buffer ? "line-buffer write data" : "FIFO write data"}] }
    *_ADDR* { return [expr {$line_buffer ? "line-buffer address" : "FIFO address"}] }
    *_WEN - *_REN - *_MEN { return [expr {$line_buffer ? "line-buffer enables" : "FIFO enables"}] }
    default { return "" }
  }
}
set window {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set inst_name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set class [sram_input_class $inst_name $pin_name]
    if {$class eq "" || [string match *BIST* $pin_name]} continue
    # A path end lives only until the next search, so each slack is read at once
    set pin [sta::find_pin $inst_name/$pin_name]
    set values {}
    foreach {corner side} {slow min fast min slow max} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $side -to $pin] 0]
      if {$path eq ""} break
      lappend values [sta::time_sta_ui [$path slack]]
    }
    if {[llength $values] < 3} continue
    set entry [expr {[dict exists $window $class] ? [dict get $window $class] : {0 1e9 1e9 1e9 0 0}}]
    lassign $entry count slow fast room short_slow short_fast
    incr short_slow [expr {[lindex $values 0] + $advance < 0}]
    incr short_fast [expr {[lindex $values 1] + $fast_advance < 0}]
    dict set window $class [list [expr {$count + 1}] [expr {min($slow, [lindex $values 0])}] \
      [expr {min($fast, [lindex $values 1])}] [expr {min($room, [lindex $values 2])}] $short_slow $short_fast]
  }
}
set handle [open $reports/place_sram_window.txt w]
puts $handle [format "SRAM inputs with ideal clocks; advance %.2f ns at slow, about %.2f ns at fast" $advance $fast_advance]
puts $handle [format "%-26s %5s %10s %10s %11s %11s %11s" class pins "hold slow" "hold fast" "setup slow" \
  "short slow" "short fast"]
foreach class [lsort [dict keys $window]] {
  lassign [dict get $window $class] count slow fast room short_slow short_fast
  puts $handle [format "%-26s %5d %10.3f %10.3f %11.3f %11d %11d" $class $count $slow $fast $room $short_slow $short_fast]
}
close $handle

write_db $build/3_place.odb
