# Revision B, change 1: row padding in the merger's offset loop, built from spare cells on a routed database

set start_time [clock seconds]
set build $::env(BUILD_DIR)
set design_source $::env(REVB_BASE)/final.odb
source flow/setup.tcl
source flow/revb_spares.tcl
set reports $build/reports
file mkdir $reports

route_begin

# Offset registers
# fill and fill_copy take the same next state. Revision A's fill_next is revision B's fill_sum, the
# value before rounding. Its net is found upstream of each flop's D input through any repair
# buffers, and every load that it has now (both flops or the buffers in front of them) moves to the
# rounded value.
proc sum_root {inst} {
  set copies [upstream [[$inst findITerm D] getNet]]
  foreach copy $copies {
    if {[lindex $copy 1]} {
      error "[$inst getName]: an inverter stands between the next state and D"
    }
  }
  lindex $copies end 0
}

proc downstream_flops {net} {
  set flops {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[single_input $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend flops {*}[downstream_flops [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } else {
      lappend flops [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $flops
}

set fill {}
set fill_copy {}
set sum {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [register "u_merge_funnel.fill\[$bit\]"]
  set copy [register "u_merge_funnel.fill_copy\[$bit\]"]
  set net [sum_root $flop]
  if {[sum_root $copy] ne $net} {
    error "fill\[$bit\] and fill_copy\[$bit\] do not take the same next state"
  }
  set reached [downstream_flops $net]
  if {[lsort $reached] ne [lsort [list $flop $copy]]} {
    error "fill_next\[$bit\] reaches [lmap item $reached {expr {[string match */* $item] ? $item : [$item getName]}}], not only fill\[$bit\] and fill_copy\[$bit\]"
  }
  set sum_loads($bit) [load_pins $net]
  lappend fill $flop
  lappend fill_copy $copy
  lappend sum $net
}
set loop [centroid $fill]

# Row end
#   row_padding = block_done & (position == 15) & (lane == 3)
# The frame-order counter {row, position, lane} steps on block_done, so block_done is the enable of
# lane[0], taken from the copy of the intake as the patch does. It is decoded as late in the cycle
# as the sum, so it comes last into every select. The position and lane are decoded again from their
# registers, since revision A's product of them sits behind the counter's carry chain. lane[0] starts
# revision A's paths into the window, so each lane bit is taken through an inverter beside its
# register, which drives the wire to the offset loop: on run a26's database, a load of lane[0] at
# the loop put 0.066 pF more on its output and cost those paths 0.52 ns at the slow corner.
set position [lmap bit {0 1 2 3} {positive [signal [register_output "u_merge_funnel.position\[$bit\]"]] $loop revb_position_$bit}]
set lane_n [lmap bit {0 1} {
  set lane_root [register_output "u_merge_funnel.lane\[$bit\]"]
  gate strong_inv revb_lane_${bit}_n [list [positive [signal $lane_root] [driver_point $lane_root] revb_lane_$bit]] \
    [driver_point $lane_root]
}]
set position_low_n [gate nand2 revb_position_low_n [lrange $position 0 1] $loop]
set position_high_n [gate nand2 revb_position_high_n [lrange $position 2 3] $loop]
set last_position [gate nor2 revb_last_position [list $position_low_n $position_high_n] $loop]
set last_lane [gate nor2 revb_last_lane $lane_n $loop]
set row_end_n [gate nand2 revb_row_end_n [list $last_position $last_lane] $loop]
set row_end [gate inv revb_row_end [list $row_end_n] $loop]

# Rounded next state
#   fill_next[4:0] = row_padding ? 0 : fill_sum[4:0]
#   fill_next[7:5] = fill_sum[7:5] + carry, carry = row_padding & |fill_sum[4:0]
# Every bit ends in a multiplexer, whose output stage drives the wire to fill_copy, up to 230 um
# east of fill. Each low bit's select is its own NAND2 of block_done and the row end beside it, low
# for padding. Bit k of the increment flips when the carry and every sum bit from 5 to k-1 are 1, so
# a high bit selects the inverted sum bit, through an O21AI of the OR of bits 0 to 3, bit 4 and the
# row end, and then a NOR2 with the inverted block_done. The high bits' selects are the deepest, so
# they take the nearest spares. Each bit's select gates go beside the multiplexer that it gets.
#
# block_done also feeds revision A's frame-order carry into intake_valid and frame_end, which keeps
# about 0.1 ns at the slow corner (run a10). With two inverters of the new logic 40 to 50 um away
# that path lost 0.22 ns, so the new logic takes block_done through one inverter beside its driver.
proc bit_point {bit} {
  centroid [list [lindex $::fill $bit] [lindex $::fill_copy $bit]]
}

set block_done [toggle_enable {u_merge_funnel.lane[0]}]
set block_done_root [lindex $block_done end 0]
set block_done_n [gate strong_inv revb_block_done_n [list [positive $block_done [driver_point $block_done_root] revb_block_done]] \
  [driver_point $block_done_root]]
set low_point [centroid [concat [lrange $fill 0 4] [lrange $fill_copy 0 4]]]
set block_done_low [gate strong_inv revb_block_done_low [list $block_done_n] $low_point]

set low_zero_01 [gate nor2 revb_fill_low_zero_01 [lrange $sum 0 1] $loop]
set low_zero_23 [gate nor2 revb_fill_low_zero_23 [lrange $sum 2 3] $loop]
set low_set_03 [gate nand2 revb_fill_low_set_03 [list $low_zero_01 $low_zero_23] $loop]
for {set bit 5} {$bit < 8} {incr bit} {
  set inverse($bit) [gate inv revb_fill_sum_${bit}_n [list [lindex $sum $bit]] [bit_point $bit]]
}
set sum_56_n [gate nand2 revb_fill_sum_56_n [lrange $sum 5 6] $loop]
set ahead(5) $row_end
set ahead(6) [gate nor2 revb_row_end_5 [list $row_end_n $inverse(5)] $loop]
set ahead(7) [gate nor2 revb_row_end_56 [list $row_end_n $sum_56_n] $loop]
for {set bit 5} {$bit < 8} {incr bit} {
  set point [spare_point mux2 [bit_point $bit]]
  set flip_n($bit) [gate o21ai revb_fill_flip_${bit}_n [list $low_set_03 [lindex $sum 4] $ahead($bit)] $point]
  set flip($bit) [gate nor2 revb_fill_flip_$bit [list $block_done_n $flip_n($bit)] $point]
  set next($bit) [gate mux2 revb_fill_next_$bit [list [lindex $sum $bit] $inverse($bit) $flip($bit)] [bit_point $bit]]
}

for {set bit 0} {$bit < 5} {incr bit} {
  set point [spare_point mux2 [bit_point $bit]]
  set padding_n($bit) [gate nand2 revb_row_padding_${bit}_n [list $block_done_low $row_end] $point]
  set next($bit) [gate mux2 revb_fill_next_$bit [list low [lindex $sum $bit] $padding_n($bit)] [bit_point $bit]]
}

for {set bit 0} {$bit < 8} {incr bit} {
  foreach iterm $sum_loads($bit) {
    connect $iterm $next($bit)
  }
}

# Route
write_report $reports/revb_change1_spares.txt
set route_summary [route_end $reports revb_change1 $build/5_eco_change1_failed.odb]
check_placement -verbose
lassign [instance_changes $instances_before $block] instance_line instance_faults instance_detail
puts $instance_line
if {$instance_faults > 0} {
  write_db $build/5_eco_change1_failed.odb
  error "$instance_line: [join $instance_detail {; }]"
}
write_db $build/5_eco_change1_unchecked.odb

# Offset register on extracted parasitics
# The register must still meet setup at the slow corner with the rounding in its loop.
extracted_timing
set offset_path [worst_path [find_timing_paths -corner slow -path_delay max -to [get_pins $offset_register_pattern]]]
set offset_slack [sta::time_sta_ui [$offset_path slack]]
set offset_line [format "offset register setup slack %.3f ns at the slow corner, at %s" $offset_slack \
  [get_full_name [$offset_path pin]]]
puts $offset_line
report_checks -corner slow -path_delay max -to [get_pins $offset_register_pattern] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/revb_change1_offset_setup.txt
lassign [endpoint_slack [get_pins {u_merge_funnel.fill[*/D u_merge_funnel.fill_copy[*/D}]] slack_lines copy_worst
set electrical [electrical_misses]

set handle [open $reports/revb_change1_summary.txt w]
puts $handle "revb_change1: [llength $used] spare cells used"
puts $handle [join [spare_lines] \n]
puts $handle [join $route_summary \n]
puts $handle "revb_change1: $instance_line"
puts $handle "revb_change1: $offset_line"
foreach line $slack_lines {
  puts $handle "revb_change1: fill and fill_copy $line"
}
lassign [design_slack] design_lines design_worst
foreach line $design_lines {
  puts $handle "revb_change1: $line"
}
puts $handle "revb_change1: $electrical slew, capacitance and fanout misses on rerouted nets"
puts $handle [format "revb_change1: run time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
close $handle

if {$offset_slack < 0 || $copy_worst < 0 || $design_worst < 0 || $electrical > 0} {
  file rename -force $build/5_eco_change1_unchecked.odb $build/5_eco_change1_failed.odb
  error "revb_change1: offset register setup slack $offset_slack ns, worst slack into fill and fill_copy $copy_worst ns, design worst slack $design_worst ns, $electrical electrical misses on rerouted nets"
}
file rename -force $build/5_eco_change1_unchecked.odb $build/5_eco_change1.odb
