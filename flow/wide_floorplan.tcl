# Floorplan of halite_fcmp_wide: the L outline from the synthesized area, SRAM strips, pins and scan flops

set build $::env(BUILD_DIR)
set design_source $build/synth.v
source flow/setup.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid origin how} {
  return [expr {$origin + [tcl::mathfunc::$how [expr {($value - $origin) / $grid}]] * $grid}]
}

# SRAMs by lane
# All eight macros are the 256x32 two-port RAM, so the line buffer is told from the FIFO by its
# instance name (lane_predict's u_line_buffer) and not by its master.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set line_buffers {}
set fifos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] ne $sram_master || ![regexp {lane\w*\[(\d+)\]} $name -> lane]} {
    error "$name ([[$inst getMaster] getName]) is not a lane's $sram_master"
  }
  if {[string match *.u_line_buffer.* $name]} {
    dict set line_buffers $lane $inst
  } else {
    dict set fifos $lane $inst
  }
}
foreach lanes [list [dict keys $line_buffers] [dict keys $fifos]] {
  if {[lsort $lanes] ne {0 1 2 3}} {
    error "expected one line buffer and one FIFO in each of lanes 0 to 3, found lanes $lanes"
  }
}
set sram_width [expr {[[[dict get $fifos 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[dict get $fifos 0] getMaster] getHeight] / double($dbu)}]

# Grid and margins
# Rows start on multiples of the row height from the die origin, tracks on the 0.48 x 0.42 grid, and
# the outline and notch lie on both grids.
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78
set edge_clearance 20.0
set strip_gap 40.0

# Width from the west arm
# The arm beside the notch holds the core margin, the clearance to the first SRAM, the strip of line
# buffer, gap and FIFO, and the east crossing where lanes 0 and 1's read data and prefetch control turn
# south (67.6 um in revision A), then the core margin again. The notch takes 35% of the width.
set east_crossing 68.0
set line_x [snap [expr {$margin_x + $edge_clearance}] $site_width $margin_x ceil]
set fifo_x [snap [expr {$line_x + $sram_width + $strip_gap}] $site_width $margin_x ceil]
set strip_end [expr {$fifo_x + $sram_width}]
set notch_x [snap [expr {$strip_end + $east_crossing + $margin_x}] $site_width 0 ceil]
set die_width [snap [expr {$notch_x / 0.65}] $site_width 0 round]

# Height from the 52% start
# The specification starts at 52% utilization of the L inside the core, counting the synthesized
# standard cells and the SRAMs as synthesis reports them, which is how the start account and the
# floorplan check measure it. Of the heights on the row grid, with the notch at 40% of each, we take
# the one whose start comes nearest 52%.
set handle [open $build/synth_report.txt]
set synth_text [read $handle]
close $handle
if {![regexp {standard-cell area\s+(\d+)} $synth_text -> cell_area] || ![regexp {SRAM area\s+(\d+)} $synth_text -> macro_area]} {
  error "no standard-cell or SRAM area in $build/synth_report.txt"
}
proc l_area {width height notch_x notch_y} {
  global margin_x margin_y
  return [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($width - $notch_x) * ($height - $notch_y)}]
}
set core_width [expr {$die_width - 2 * $margin_x}]
set estimate [expr {(($cell_area + $macro_area) / 0.52 + 2 * $margin_y * $core_width) / ($core_width - 0.4 * ($die_width - $notch_x))}]
set best {}
foreach rows [list [expr {int($estimate / $row_height) - 1}] [expr {int($estimate / $row_height)}] \
    [expr {int($estimate / $row_height) + 1}] [expr {int($estimate / $row_height) + 2}]] {
  set height [expr {$rows * $row_height}]
  set notch_y [snap [expr {0.6 * $height}] $row_height 0 round]
  set start [expr {($cell_area + $macro_area) / [l_area $die_width $height $notch_x $notch_y]}]
  if {$best eq "" || abs($start - 0.52) < abs([lindex $best 2] - 0.52)} {
    set best [list $height $notch_y $start]
  }
}
lassign $best die_height notch_y start

# Fit
# The limits hold the bounding box of the L, notch included. The strips must leave the east crossing
# free west of the notch, whose inner edge lies one core margin inside it.
set limits_file signoff/halite_fcmp_wide.limits.toml
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s*\nmax = ([\d.]+)} $limits_text -> box_limit]} {
  error "no die_area_um2 goal in $limits_file"
}
set box_area [expr {$die_width * $die_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set inner_x [expr {$notch_x - $margin_x}]
set inner_y [expr {$notch_y - $margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), notch from (%.2f, %.2f), cells %.0f um2, SRAMs %.0f um2, starting utilization %.1f%%" \
  $die_width $die_height $box_area $notch_x $notch_y $cell_area $macro_area [expr {100 * $start}]]
if {$box_area > $box_limit} {
  error [format "the L at 52%% needs a bounding box of %.2f x %.2f um (%.0f um2), above the limit of %.0f um2" \
    $die_width $die_height $box_area $box_limit]
}
if {$strip_end + $east_crossing > $inner_x} {
  error [format "the strips end at %.2f um and leave %.2f um west of the notch's inner edge at %.2f um, less than the %.0f um east crossing" \
    $strip_end [expr {$inner_x - $strip_end}] $inner_x $east_crossing]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Routing tracks
# The kit's cells put their pins on a 0.48 um grid across and 0.42 um up, so every signal layer's
# tracks lie on that grid from the core origin rather than at the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Notch
# Rows that reach the notch end at the L's inner edge. The notch gets a placement blockage and
# obstructions on every layer, so that neither cells, wires nor the power grid enter it.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [expr {round($inner_y * $dbu)}]} continue
  set site [$row getSite]
  set sites [expr {int(round(($inner_x - $core_left) / $site_width))}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# SRAM strips
# Each lane is one strip, its line buffer at the west end and its FIFO east of it. Lanes 0 and 1 take
# the north-west arm and lanes 2 and 3 the southern band west of the merger. The upper strip of a pair
# faces its pins (the bottom edge in R0) down and the lower one is mirrored to face them up, so that the
# pair shares the channel between them for its lanes' logic. The backs of lanes 1 and 2 face each other
# across the SRAMs' spacing with no cells between them.
set lane0_y [snap [expr {$core_top - $edge_clearance - $sram_height}] $row_height $core_bottom floor]
set lane3_y [snap [expr {$core_bottom + $edge_clearance}] $row_height $core_bottom ceil]
set channel [snap [expr {($lane0_y - $lane3_y - 3 * $sram_height - $strip_gap) / 2}] $row_height 0 floor]
set strips [dict create \
  0 [list $lane0_y R0] \
  1 [list [expr {$lane0_y - $channel - $sram_height}] MX] \
  2 [list [expr {$lane3_y + $sram_height + $channel}] R0] \
  3 [list $lane3_y MX]]
set lane1_bottom [lindex [dict get $strips 1] 0]
set lane2_top [expr {[lindex [dict get $strips 2] 0] + $sram_height}]
if {$lane1_bottom - $lane2_top < $strip_gap} {
  error [format "lanes 1 and 2 are %.2f um apart, less than %.0f um" [expr {$lane1_bottom - $lane2_top}] $strip_gap]
}
puts [format "floorplan: strips end at %.2f um, east crossing %.2f um, channels of %.2f um, %.2f um between lanes 1 and 2" \
  $strip_end [expr {$inner_x - $strip_end}] $channel [expr {$lane1_bottom - $lane2_top}]]

dict for {lane strip} $strips {
  lassign $strip y orient
  foreach {x inst} [list $line_x [dict get $line_buffers $lane] $fifo_x [dict get $fifos $lane]] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Rows off the strips' gaps
# No cell may stand where it faces no SRAM pins: between a line buffer and its FIFO, between the
# core's west edge and a line buffer, between the backs of lanes 1 and 2, or behind lanes 0 and 3 at
# the core's edge, since its nets could only leave through the gap's ends. The rows there are cut
# rather than blocked, so that the spares' grid and the placer see the same free rows.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $step}]
    if {$left_sites >= 10} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
    set right_sites [expr {($row_end - $right_x) / $step}]
    if {$right_sites >= 10} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set halo_y 3.78
dict for {lane strip} $strips {
  set y [lindex $strip 0]
  set y0 [dbu [expr {$y - $halo_y}]]
  set y1 [dbu [expr {$y + $sram_height + $halo_y}]]
  cut_rows_in [dbu $core_left] $y0 [dbu $line_x] $y1
  cut_rows_in [dbu [expr {$line_x + $sram_width}]] $y0 [dbu $fifo_x] $y1
}
cut_rows_in [dbu $core_left] [dbu $lane2_top] [dbu [expr {$strip_end + 4.8}]] [dbu $lane1_bottom]
cut_rows_in [dbu $core_left] [dbu $core_bottom] [dbu [expr {$strip_end + 4.8}]] [dbu $lane3_y]
cut_rows_in [dbu $core_left] [dbu [expr {$lane0_y + $sram_height}]] [dbu [expr {$strip_end + 4.8}]] [dbu $core_top]

# Pins
# Vertical edges take Metal3 pins and horizontal edges Metal2 pins, at least two tracks apart. Each lane
# pair's pixel counts enter at the west end of the channel that holds the pair, the upper lane's above
# the lower one's, and the stream's valid, last and ready enter with lanes 2 and 3, whose channel holds
# the frame logic. The coded output leaves on the east edge below the notch. The south edge takes
# AHB-Lite, clocks, resets and scan east of the southern strips, where no SRAM stands in front of them.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set south_start [expr {$strip_end + $strip_gap}]
set south_split [expr {$south_start + 0.3 * ($core_right - $south_start)}]

# Pins on a vertical edge are ordered south to north
set data_pins [port_names s_pix_tdata*]
set north_pair_pins [lreverse [lrange $data_pins 0 31]]
set south_pair_pins [concat [lreverse [lrange $data_pins 48 63]] [port_names {s_pix_tvalid s_pix_tlast s_pix_tready}] \
  [lreverse [lrange $data_pins 32 47]]]
set north_channel_middle [expr {($lane1_bottom + $sram_height + $lane0_y) / 2.0}]
set south_channel_middle [expr {($lane3_y + $sram_height + [lindex [dict get $strips 2] 0]) / 2.0}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$north_channel_middle - 50}] [expr {$north_channel_middle + 50}]] \
  -pin_names $north_pair_pins -group -order
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$south_channel_middle - 55}] [expr {$south_channel_middle + 55}]] \
  -pin_names $south_pair_pins -group -order
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_bottom + 40}] [expr {$inner_y - 40}]] \
  -pin_names [concat [port_names m_code_tdata*] [port_names {m_code_tvalid m_code_tlast m_code_tready}]] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_start $south_split] \
  -pin_names [concat [port_names scan_*] [port_names {clk_* rst_*}]] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_split [expr {$core_right - 20}]] \
  -pin_names [port_names ahb_*] -group

# Frame timing on the notch's inner edges
# The notch edges lie inside the die, where the pin placer does not reach, so these pins are placed one
# by one outward from the inner corner on every second track: the lower half of the frame number facing
# east on the notch's west edge, the frame start and the upper half facing north on its south edge.
set frame_ports [port_names ftu_frame_number*]
set pin_length 0.8
set step 4
foreach name [lrange $frame_ports 0 15] {
  place_pin -pin_name $name -layer Metal3 \
    -location [list [expr {$notch_x - $pin_length / 2}] [expr {$notch_y + $step * 0.84}]] \
    -pin_size [list $pin_length 0.2]
  incr step
}
set step 4
foreach name [concat ftu_frame_start [lrange $frame_ports 16 end]] {
  place_pin -pin_name $name -layer Metal2 \
    -location [list [expr {$notch_x + $step * 0.96}] [expr {$notch_y - $pin_length / 2}]] \
    -pin_size [list 0.2 $pin_length]
  incr step
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 20

# Scan flops
# Every flop becomes its scan twin here, before the power grid, because scan_replace fails on IHP once
# the grid exists. The chains are stitched by location after global placement.
scan_replace

# The RTL ties scan_out low until the chains exist; free the ports from that tie net now
foreach port [port_names scan_out*] {
  [$block findBTerm $port] disconnect
}

write_db $build/1_floorplan.odb
