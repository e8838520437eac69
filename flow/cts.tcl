# Clock trees of halite_fcmp, the SRAM clock branch, and timing repair with propagated clocks

set build $::env(BUILD_DIR)
set design_source $build/3_place.odb
source flow/setup.tcl
set flow_scan_free 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the register tree
# The SRAMs are clocked from a branch of their own, built after the register tree, so the tree
# builder neither balances them with the flops nor counts them into its clusters.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk_pix"

# Register trees
# The kit's Liberty allows a fanout of 8 on every net, clock nets included, so leaf clusters hold
# at most 8 sinks. Buffers every 100 um keep the trunk's slew low across the 1.9 mm die. We build
# without non-default rules, because repair_timing on a tree with them stops with ODB-0445, and
# without dummy loads, for which the tree builder finds no physical cell on this kit (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Fanout above 8 in the tree
# The H-tree of a gated branch can leave its root buffer with 16 loads. Such a net gets one more
# level of buffers, each taking up to eight neighbouring loads.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set groups [expr {([llength $ordered] + 7) / 8}]
  for {set i 0} {$i < $groups} {incr i} {
    set group [lrange $ordered [expr {$i * 8}] [expr {$i * 8 + 7}]]
    set pins [lmap iterm $group {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name [$net getName]_split -net_name [$net getName]_split
  }
  puts "cts: [$net getName] had [llength $loads] loads, now $groups split buffers"
}
estimate_parasitics -placement

# SRAM clock branch
# The branch taps clk_pix at its port and runs through the south channel to the channel between
# the lane pairs, then splits north and south. One buffer in the middle of each pair's channel
# drives the eight clock pins of its four SRAMs.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y input loads {type CLOCK}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
  [$inst findITerm X] connect $output
  foreach load $loads {
    $load connect $output
  }
  return $output
}

set north_pins {}
set south_pins {}
set pin_x 0
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] x y
  set pin_x [expr {$pin_x + $x / double([llength $sram_clock_pins])}]
  regexp {lane\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> lane
  if {$lane < 2} {
    lappend north_pins $iterm
  } else {
    lappend south_pins $iterm
  }
}

proc mean_y {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [pin_center $iterm] 1]}]
  }
  return [expr {$sum / [llength $iterms]}]
}
set north_y [mean_y $north_pins]
set south_y [mean_y $south_pins]
set west_y [expr {($north_y + $south_y) / 2}]

set clock_port [$block findBTerm clk_pix]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + [um 5]}]

set root_net [add_buffer sram_clock_root sg13g2_buf_16 $root_x $root_y $port_net {}]
set middle_net [add_buffer sram_clock_middle sg13g2_buf_16 [expr {($root_x + $pin_x) / 2}] $south_y $root_net {}]
set west_net [add_buffer sram_clock_west sg13g2_buf_16 $pin_x $west_y $middle_net {}]
add_buffer sram_clock_north sg13g2_buf_16 $pin_x $north_y $west_net $north_pins
add_buffer sram_clock_south sg13g2_buf_16 $pin_x $south_y $west_net $south_pins
detailed_placement
estimate_parasitics -placement

# Constraints on the built tree
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SRAM clock advance
# The SRAMs need up to 1.0 ns of hold on data and 0.85 ns on address at the slow corner, so they
# are clocked about 0.7 ns ahead of the flops that feed them. The branch is built fast, and delay
# is added at its root, one buffer at a time, until the advance at the slow corner is at most
# 0.8 ns.
proc sram_arrivals {corner} {
  global sram_clock_pins
  set arrivals {}
  foreach iterm $sram_clock_pins {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [dict get $times clk_pix $corner]]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set target_advance 0.7
set delay_steps 0
while 1 {
  set advance [expr {[mean_clock_arrival clk_pix slow] - [mean [sram_arrivals slow]]}]
  puts [format "cts: SRAM clock advance %.3f ns at the slow corner after %d delay buffers" $advance $delay_steps]
  if {$advance <= $target_advance + 0.1 || $delay_steps == 12} break
  set root [$block findInst sram_clock_root]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$port_net getName]] \
    -load_pins [get_pins sram_clock_root/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay
  incr delay_steps
  detailed_placement
  estimate_parasitics -placement
}

# Pixel reset into clk_fab
# The synchronizer's first stage sat at the end of the pixel reset's fanout tree. Its bound of
# 7.0 ns counts from the port's budget on the mean clk_pix arrival, which leaves about 1.6 ns
# inside the block, so we drive it from the port through a buffer of its own.
set reset_port_net [[$block findBTerm rst_pix_n] getNet]
set sync_d [get_pins {u_ahb_regs.u_pixel_reset_sync.stage[0]*/D}]
if {[llength $sync_d] != 1} {
  error "expected one first stage of the pixel reset synchronizer, found [llength $sync_d]"
}
set sync_iterm [[sta::sta_to_db_inst [$sync_d instance]] findITerm D]
lassign [$sync_iterm getAvgXY] found sync_x sync_y
$sync_iterm disconnect
add_buffer pixel_reset_tap sg13g2_buf_4 $sync_x $sync_y $reset_port_net [list $sync_iterm] SIGNAL
detailed_placement
estimate_parasitics -placement

# Revision B reserve
# As in placement, the offset register's D inputs are repaired 2.5 ns tighter than the clock asks.
set offset_pins [get_pins $offset_register_pattern]
set_max_delay [expr {7.142 - 0.21 - 2.5}] -to $offset_pins

# Timing repair at both corners
repair_timing -setup -setup_margin 0.1 -max_buffer_percent 10
set rebuffers [get_cells -quiet rebuffer*]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  repair_timing -setup -setup_margin 0.1 -skip_buffering
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/4_cts.odb

# Reports in functional mode
unset_path_exceptions -to $offset_pins
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/cts_hold.txt
report_checks -corner slow -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/cts_hold_slow.txt
report_checks -corner slow -path_delay max -to $offset_pins -digits 3 > $reports/cts_offset_register.txt

set summary [open $reports/cts_summary.txt w]
foreach clock {clk_pix clk_fab} {
  foreach corner {slow fast} {
    set sinks [lindex [::clock_arrival::measure $clock] 1]
    set times {}
    dict for {pin corners} $sinks {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    puts $summary [format "%s %s: %d register clock pins, insertion delay mean %.3f ns, min %.3f ns, max %.3f ns, spread %.3f ns" \
      $clock $corner [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}
foreach corner {slow fast} {
  set arrivals [sram_arrivals $corner]
  set flops [mean_clock_arrival clk_pix $corner]
  puts $summary [format "SRAM clock pins %s: arrival %.3f to %.3f ns, advance on the flops' mean %.3f ns (%.3f to %.3f)" \
    $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$flops - [mean $arrivals]}] \
    [expr {$flops - [tcl::mathfunc::max {*}$arrivals]}] [expr {$flops - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts $summary "SRAM branch delay buffers $delay_steps"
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
report_clock_skew -setup -digits 3 >> $reports/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.txt
