# Placement of revision C: revision A's placement with tie cells shared between neighbouring loads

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

# SRAM read registers at their pins (the 160 MHz grade)
# At 6.25 ns an SRAM read leaves about 1.4 ns after the macro's 5.6 ns access at the slow corner, while the
# registers that take the read data also feed the logic after them, which pulls them away from the macro. In run
# g6 lane 1's FIFO read data ran through six repeaters and 600 um of detour to a register beyond the macro's end
# and missed setup by 0.333 ns at global route. With SRAM_READ_AT_PINS set, every register whose D input is
# driven by an SRAM's read-data pin alone is put next to that pin, on the side of the macro where the pin lies,
# and the legalization below moves it to the nearest free site. A read-data net with any other load is left.
# The lane FIFOs' read-data bits 0 to 8 are left too: in a descriptor word they carry the block's word count and
# last-word bits, which the prefetch unit decodes in the clock after the read into its read count, the FIFO fill and
# the next read. Their pins lie at the macro's far end from the prefetch unit, up to 700 um away, and held there in
# run g7 these registers took lane 1's FIFO control to -0.363 ns at global route.
if {[info exists ::env(SRAM_READ_AT_PINS)] && $::env(SRAM_READ_AT_PINS)} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  set left 0
  set descriptor 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^B_DOUT\[([0-9]+)\]$} $pin_name -> bit]} continue
      if {[string match {*u_fifo*} [$macro getName]] && $bit <= 8} {
        incr descriptor
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set sinks [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
      set registers [lmap sink $sinks {
        expr {[regexp {^sg13g2_s?df} [[[$sink getInst] getMaster] getName]] ? [$sink getInst] : [continue]}
      }]
      if {[llength $registers] == 0 || [llength $registers] != [llength $sinks]} {
        incr left
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] + [$pin yMax] > 2 * $middle} {
        set y [expr {[$box yMax] + round(4.5 * $um)}]
      } else {
        set y [expr {[$box yMin] - round(4.5 * $um) - $row_height}]
      }
      foreach register $registers {
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        $register setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "place: $moved SRAM read registers put at their pins, $descriptor FIFO descriptor bits and $left read-data nets\
    with other loads left"
  if {$moved == 0} {
    error "SRAM_READ_AT_PINS is set but no SRAM read register was found"
  }
}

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
source flow/spares.tcl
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
