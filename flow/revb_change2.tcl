# Revision B, change 2: the FIFO_HIGH sticky bit (STATUS bit 4), built from spare cells on change 1's database

set start_time [clock seconds]
set build $::env(BUILD_DIR)
set design_source $build/5_eco_change1.odb
source flow/setup.tcl
source flow/revb_spares.tcl
set reports $build/reports
file mkdir $reports

route_begin

# Places
# A lane's event is made from its fill registers and one new register beside them, so every signal
# that crosses the block to the event toggle leaves a register at the start of the cycle. The event
# toggle and its counter sit at the middle of the four lanes' fill registers, and the fabric side
# sits among the other events' synchronizers and sticky bits in ahb_regs.
set lane_point {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bits [lmap bit {0 1 2 3 4 5 6 7 8} {register "fifo_fill\[[expr {9 * $lane + $bit}]\]"}]
  lappend lane_point [centroid $bits]
}
set toggle_point [list \
  [expr {round(([lindex $lane_point 0 0] + [lindex $lane_point 1 0] + [lindex $lane_point 2 0] + [lindex $lane_point 3 0]) / 4.0)}] \
  [expr {round(([lindex $lane_point 0 1] + [lindex $lane_point 1 1] + [lindex $lane_point 2 1] + [lindex $lane_point 3 1]) / 4.0)}]]
set fabric_point [centroid [concat \
  [lmap event {0 1 2} {register "u_ahb_regs.sticky\[$event\]"}] \
  [lmap event {0 1 2} {register "u_ahb_regs.toggle_reference\[$event\]"}] \
  [lmap event {0 1 2} {register "u_ahb_regs.g_event\[$event\].u_sync.stage\[2\]" "u_ahb_regs.g_event\[$event\].u_sync.sync_out"}]]]
for {set lane 0} {$lane < 4} {incr lane} {
  puts [format "lane %d fill registers at (%.1f, %.1f) um" $lane \
    [microns [lindex $lane_point $lane 0]] [microns [lindex $lane_point $lane 1]]]
}
puts [format "event toggle at (%.1f, %.1f) um, fabric side at (%.1f, %.1f) um" \
  [microns [lindex $toggle_point 0]] [microns [lindex $toggle_point 1]] \
  [microns [lindex $fabric_point 0]] [microns [lindex $fabric_point 1]]]

# Registers of the fourth event
# wait_count resets to 16, and a spare flop resets to 0, so its bit 4 is held inverted, as synthesis
# holds the other events' bit 4.
set event {u_ahb_regs.g_event[3]}
set toggle [flop "$event.u_sync.async_in" clk_pix rst_pix_n $toggle_point]
set pending [flop "$event.u_toggle.pending" clk_pix rst_pix_n $toggle_point]
for {set bit 0} {$bit < 4} {incr bit} {
  set wait($bit) [flop "$event.u_toggle.wait_count\[$bit\]" clk_pix rst_pix_n $toggle_point]
}
set wait(4) [flop "$event.u_toggle.wait_count_n\[4\]" clk_pix rst_pix_n $toggle_point]

set stage0 [flop "$event.u_sync.stage\[0\]" clk_fab rst_fab_n $fabric_point]
set stage1 [flop "$event.u_sync.stage\[1\]" clk_fab rst_fab_n $fabric_point]
set stage2 [flop "$event.u_sync.stage\[2\]" clk_fab rst_fab_n $fabric_point]
set reference [flop {u_ahb_regs.toggle_reference[3]} clk_fab rst_fab_n $fabric_point]
set sticky [flop {u_ahb_regs.sticky[3]} clk_fab rst_fab_n $fabric_point]

# Lane events
#   at_high_level' = (fill == 192), fill = 9'b0_1100_0000
#   high_event = at_high_level & (fill == 193)
# Both levels share fill[8:1] == 8'b0110_0000 (common), and bit 0 tells them apart:
#   at_high_level' = ~(common_n | fill[0]), high_event = ~(common_n | ~(at_high_level & fill[0]))
# The event's NOR2 drives the wire to the event toggle.
for {set lane 0} {$lane < 4} {incr lane} {
  set point [lindex $lane_point $lane]
  set level [flop "gen_lane\[$lane\].u_fifo.at_high_level" clk_pix rst_pix_n $point]
  set fill [lmap bit {0 1 2 3 4 5 6 7 8} {tap [register_output "fifo_fill\[[expr {9 * $lane + $bit}]\]"] $point revb_lane${lane}_fill_$bit}]
  set prefix revb_lane${lane}_fill
  set zero_12 [gate nor2 ${prefix}_zero_12 [lrange $fill 1 2] $point]
  set zero_34 [gate nor2 ${prefix}_zero_34 [lrange $fill 3 4] $point]
  set zero_58 [gate nor2 ${prefix}_zero_58 [list [lindex $fill 5] [lindex $fill 8]] $point]
  set ones [gate and2 ${prefix}_ones [lrange $fill 6 7] $point]
  set low_set [gate nand2 ${prefix}_low_set [list $zero_12 $zero_34] $point]
  set high_set [gate nand2 ${prefix}_high_set [list $zero_58 $ones] $point]
  set common_n [gate or2 ${prefix}_common_n [list $low_set $high_set] $point]
  feed $level [gate nor2 ${prefix}_192 [list $common_n [lindex $fill 0]] [center $level]]
  set odd_n [gate nand2 ${prefix}_odd_n [list [output $level] [lindex $fill 0]] $point]
  set term($lane) [gate nor2 revb_lane${lane}_high_event [list $common_n $odd_n] $point]
}

# Event toggle
#   zero = (wait_count == 0), flip = request & zero
#   toggle' = toggle ^ flip, pending' = request & ~zero
#   wait_count' = zero ? (request ? 3 : 0) : wait_count - 1
# The request comes in two halves, low when active: late_n for lanes 0 and 1 and pending, early_n
# for lanes 2 and 3. Each half enters the last gate of each next state:
#   wait_count'[k] = ~(late_n & early_n & zero | waiting & ~down[k]), k = 0, 1
#   pending' = ~(late_n & early_n | zero)
#   toggle' = late_n ? (early_n ? toggle : toggle ^ zero) : toggle ^ zero
# With low(k) for wait_count[k-1:0] == 0, bit k of the decrement flips when low(k) is 1, and at
# zero bits 2 to 4 stay 0. zero itself is taken from two-bit groups, since the chain of low(k) is
# too slow for the request's path through the toggle. So bit 3 becomes ~w3 & w4 and bit 2 becomes ~w2 & (w3 | w4) when they
# flip, and the inverted bit 4 is set once the low four bits are zero.
set counter [list $toggle $pending $wait(0) $wait(1) $wait(2) $wait(3) $wait(4)]
set p [centroid $counter]
set events_01 [gate or2 revb_high_event_01 [list $term(0) $term(1)] $p]
set late_term_n [gate nor2 revb_high_event_01_pending_n [list $events_01 [output $pending]] $p]
set early_n [gate nor2 revb_high_event_23_n [list $term(2) $term(3)] $p]

set w0 [output $wait(0)]
set w1 [output $wait(1)]
set w2 [output $wait(2)]
set w3 [output $wait(3)]
set w4_n [output $wait(4)]
set w4 [gate inv revb_wait_count_4 [list $w4_n] $p]
set low_2 [gate nor2 revb_wait_low_2 [list $w0 $w1] $p]
set low_2_n [gate inv revb_wait_low_2_n [list $low_2] $p]
set low_3 [gate nor2 revb_wait_low_3 [list $low_2_n $w2] $p]
set low_3_n [gate inv revb_wait_low_3_n [list $low_3] $p]
set low_4 [gate nor2 revb_wait_low_4 [list $low_3_n $w3] $p]
set zero_23 [gate nor2 revb_wait_zero_23 [list $w2 $w3] $p]
set low_set [gate nand2 revb_wait_low_set [list $low_2 $zero_23] $p]
set waiting [gate or2 revb_wait_waiting [list $low_set $w4] $p]
set zero [gate strong_inv revb_wait_zero [list $waiting] $p]
set early_zero [gate and2 revb_high_event_early_zero [list $early_n $zero] $p]

set w0_n [gate inv revb_wait_count_0_n [list $w0] [center $wait(0)]]
set w0_hold [gate nor2 revb_wait_count_0_hold [list $zero $w0_n] [center $wait(0)]]
set w1_both [gate nand2 revb_wait_count_01_set [list $w1 $w0] [center $wait(1)]]
set w1_down [gate o21ai revb_wait_count_1_down [list $w1 $w0 $w1_both] [center $wait(1)]]
set w1_hold [gate nor2 revb_wait_count_1_hold [list $zero $w1_down] [center $wait(1)]]
set w34_zero [gate nor2 revb_wait_count_34_zero [list $w3 $w4] [center $wait(2)]]
set w2_down [gate nor2 revb_wait_count_2_down [list $w2 $w34_zero] [center $wait(2)]]
set w3_down [gate nor2 revb_wait_count_3_down [list $w3 $w4_n] [center $wait(3)]]

set toggle_n [gate inv revb_toggle_n [list [output $toggle]] [center $toggle]]
set toggle_zero [gate mux2 revb_toggle_zero [list [output $toggle] $toggle_n $zero] [center $toggle]]
set toggle_early [gate mux2 revb_toggle_early [list $toggle_zero [output $toggle] $early_n] [center $toggle]]

feed $toggle [gate mux2 revb_toggle_next [list $toggle_zero $toggle_early $late_term_n] [center $toggle]]
feed $pending [gate a21oi revb_pending_next [list $late_term_n $early_n $zero] [center $pending]]
feed $wait(0) [gate a21oi revb_wait_count_next_0 [list $late_term_n $early_zero $w0_hold] [center $wait(0)]]
feed $wait(1) [gate a21oi revb_wait_count_next_1 [list $late_term_n $early_zero $w1_hold] [center $wait(1)]]
feed $wait(2) [gate mux2 revb_wait_count_next_2 [list $w2 $w2_down $low_2] [center $wait(2)]]
feed $wait(3) [gate mux2 revb_wait_count_next_3 [list $w3 $w3_down $low_3] [center $wait(3)]]
feed $wait(4) [gate or2 revb_wait_count_next_4_n [list $w4_n $low_4] [center $wait(4)]]

# Synchronizer and reference
feed $stage0 [output $toggle]
feed $stage1 [output $stage0]
feed $stage2 [output $stage1]
feed $reference [output $stage2]

# Sticky bit
#   record = (settle_count == 12) & pixel_running
#   sticky' = record & (stage[2] ^ reference) | sticky & ~(write_status & hwdata[4])
# ahb_hwdata[4] has no load in revision A, so a spare inverter becomes its only load and its port buffer.
set p $fabric_point
set settle [lmap bit {0 1 2 3} {tap [register_output "u_ahb_regs.settle_count\[$bit\]"] $p revb_settle_count_$bit}]
set settle_low [gate nor2 revb_settle_low_zero [lrange $settle 0 1] $p]
set settle_high_n [gate nand2 revb_settle_high_set_n [lrange $settle 2 3] $p]
set running_n [gate nand2 revb_settle_running_n [list $settle_low [tap [register_output u_ahb_regs.pixel_running] $p revb_pixel_running]] $p]
set record_n [gate or2 revb_record_n [list $settle_high_n $running_n] $p]

set hwdata_port [[$block findBTerm {ahb_hwdata[4]}] getNet]
if {[loads $hwdata_port] != 1} {
  error "ahb_hwdata\[4\] has a load already"
}
set hwdata_n [gate inv revb_hwdata_4_n [list $hwdata_port] $p]
set write_status_n [gate inv revb_write_status_n [list [tap [register_output u_ahb_regs.write_status] $p revb_write_status]] $p]
set keep_n [gate o21ai revb_sticky_keep_n [list $write_status_n $hwdata_n [output $sticky]] $p]
set same_set_n [gate nand2 revb_sync_reference_set_n [list [output $stage2] [output $reference]] $p]
set same [gate o21ai revb_sync_reference_same [list [output $stage2] [output $reference] $same_set_n] $p]
feed $sticky [gate o21ai revb_sticky_next [list $same $record_n $keep_n] $p]

# STATUS bit 4 in the read data
#   ahb_hrdata[4] |= data_phase_read & (data_phase_word == STATUS) & sticky[3]
# The port's output buffer takes the new OR in place of revision A's multiplexer output.
set port_buffer [[[[$block findBTerm {ahb_hrdata[4]}] getNet] getFirstOutput] getInst]
if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
  error "ahb_hrdata\[4\] is driven by [[$port_buffer getMaster] getName], not by a buffer"
}
set p [center $port_buffer]
set read_mux [[$port_buffer findITerm A] getNet]
set word [lmap bit {0 1} {tap [register_output "u_ahb_regs.data_phase_word\[$bit\]"] $p revb_data_phase_word_$bit}]
set status_set_n [gate nand2 revb_status_sticky_n [list [lindex $word 0] [output $sticky]] $p]
set status_read [gate nor2 revb_status_sticky [list $status_set_n [lindex $word 1]] $p]
set read_data_n [gate a21oi revb_hrdata_4_n [list $status_read [tap [register_output u_ahb_regs.data_phase_read] $p revb_data_phase_read] $read_mux] $p]
connect [$port_buffer findITerm A] [gate inv revb_hrdata_4 [list $read_data_n] $p]

# Route
write_report $reports/revb_change2_spares.txt
set route_summary [route_end $reports revb_change2 $build/5_eco_change2_failed.odb]
check_placement -verbose
lassign [instance_changes $instances_before $block] instance_line instance_faults instance_detail
puts $instance_line
if {$instance_faults > 0} {
  write_db $build/5_eco_change2_failed.odb
  error "$instance_line: [join $instance_detail {; }]"
}
write_db $build/5_eco_change2_unchecked.odb

# New registers, their resets and the read data on extracted parasitics
extracted_timing
set flops [list $toggle $pending $wait(0) $wait(1) $wait(2) $wait(3) $wait(4) $stage0 $stage1 $stage2 $reference $sticky]
set endpoints [get_ports {ahb_hrdata[4]}]
foreach inst $flops {
  foreach pin {D RESET_B} {
    lappend endpoints [sta::find_pin [$inst getName]/$pin]
  }
}
lassign [endpoint_slack $endpoints] slack_lines worst
set electrical [electrical_misses]

set handle [open $reports/revb_change2_summary.txt w]
puts $handle "revb_change2: [llength $used] spare cells used"
puts $handle [join [spare_lines] \n]
puts $handle [join $route_summary \n]
puts $handle "revb_change2: $instance_line"
foreach line $slack_lines {
  puts $handle "revb_change2: new registers and ahb_hrdata\[4\] $line"
}
lassign [design_slack] design_lines design_worst
foreach line $design_lines {
  puts $handle "revb_change2: $line"
}
puts $handle "revb_change2: $electrical slew, capacitance and fanout misses on rerouted nets"
puts $handle [format "revb_change2: run time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
close $handle

if {$worst < 0 || $design_worst < 0 || $electrical > 0} {
  file rename -force $build/5_eco_change2_unchecked.odb $build/5_eco_change2_failed.odb
  error "revb_change2: worst slack into the new logic $worst ns, design worst slack $design_worst ns, $electrical electrical misses on rerouted nets"
}
file rename -force $build/5_eco_change2_unchecked.odb $build/5_eco_change2.odb
