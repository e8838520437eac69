# Floorplan of halite_fcmp: the L outline, SRAM strips, pins and scan flops

set build $::env(BUILD_DIR)
set design_source $build/synth.v
source flow/setup.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size from synthesis
# The L holds the synthesized cells and the SRAMs at the specification's 52% starting utilization.
# We keep the bounding box in the architecture's proportions (1,900 x 1,450 um) and cut the notch
# of the frame-timing unit from its north-east corner.
set utilization 0.52
set aspect [expr {1900.0 / 1450.0}]
set notch_width_fraction 0.35
set notch_height_fraction 0.40
# Rows start on multiples of the row height from the die origin, tracks on the 0.48 x 0.42 grid
set margin_x 10.08
set margin_y 11.34

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve (a*h - 2mx)(h - 2my) - fw*fh*a*h^2 = L area for the die height h
set shape [expr {$aspect * (1.0 - $notch_width_fraction * $notch_height_fraction)}]
set linear [expr {2.0 * ($margin_x + $aspect * $margin_y)}]
set constant [expr {4.0 * $margin_x * $margin_y - $l_area}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * $shape * $constant)) / (2.0 * $shape)}]

# Die dimensions on the site and row grid
proc snap {value grid origin how} {
  return [expr {$origin + [tcl::mathfunc::$how [expr {($value - $origin) / $grid}]] * $grid}]
}
set site_width 0.48
set row_height 3.78
set core_left $margin_x
set core_bottom $margin_y
set core_right [snap [expr {$aspect * $height - $margin_x}] $site_width $core_left ceil]
set core_top [snap [expr {$height - $margin_y}] $row_height $core_bottom ceil]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]

# Inner corner of the L in the core, and the notch corner on the die
set inner_x [snap [expr {(1.0 - $notch_width_fraction) * $die_width - $margin_x}] $site_width $core_left round]
set inner_y [snap [expr {(1.0 - $notch_height_fraction) * $die_height - $margin_y}] $row_height $core_bottom round]
set notch_x [expr {$inner_x + $margin_x}]
set notch_y [expr {$inner_y + $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, notch from (%.2f, %.2f), cells %.0f um2, SRAMs %.0f um2" \
  $die_width $die_height $notch_x $notch_y $cell_area $macro_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Routing tracks
# The kit's cells put their pins on a 0.48 um grid across and 0.42 um up, so we lay every
# signal layer's tracks on that grid from the core origin rather than the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Notch
# Rows that reach the notch end at the L's inner edge; the notch gets a placement blockage and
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
# Each lane is one strip: its line buffer at the west end and its FIFO east of it, 40 um apart.
# Lanes 0 and 1 fill the north-west arm and lanes 2 and 3 the southern band west of the merger.
# The upper strip of a pair faces its pins (the bottom edge in R0) down, the lower one is mirrored
# to face them up, so the pair shares the channel between them for the lanes' logic.
set edge_clearance 20.0
set strip_gap 40.0
set line_buffers {}
set fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {lane\w*\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  if {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    dict set line_buffers $lane $inst
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    dict set fifos $lane $inst
  }
}
foreach lanes [list [dict keys $line_buffers] [dict keys $fifos]] {
  if {[lsort $lanes] ne {0 1 2 3}} {
    error "expected one line buffer and one FIFO in each of lanes 0 to 3, found lanes $lanes"
  }
}

set line_master [[dict get $line_buffers 0] getMaster]
set fifo_master [[dict get $fifos 0] getMaster]
set line_width [expr {[$line_master getWidth] / double($dbu)}]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set sram_height [expr {[$line_master getHeight] / double($dbu)}]
set line_x [snap [expr {$core_left + $edge_clearance}] $site_width $core_left ceil]
set fifo_x [snap [expr {$line_x + $line_width + $strip_gap}] $site_width $core_left ceil]
set strip_end [expr {$fifo_x + $fifo_width}]
if {$strip_end + $strip_gap > $inner_x} {
  error [format "the strips end at %.1f um and do not fit west of the notch at %.1f um" $strip_end $inner_x]
}

# Each pair's channel holds two lanes' logic. The band between the pairs holds the pixel input
# and the routes from it to the four lanes, and is kept to 160 um; the channels share the rest.
# With the channels at what the north-west arm left beside its two strips (292 um), the two
# lanes' cells needed more than the north channel at the placement density, and the placer put a
# quarter of lane 1's encoder below lane 1's strip, whose nets then detoured round it (run a05).
set middle_band 160.0
set channel [snap [expr {($core_top - $core_bottom - 2 * $edge_clearance - 4 * $sram_height - $middle_band) / 2}] \
  $row_height 0 floor]
set lane0_y [snap [expr {$core_top - $edge_clearance - $sram_height}] $row_height $core_bottom floor]
set lane3_y [snap [expr {$core_bottom + $edge_clearance}] $row_height $core_bottom ceil]
set strips [dict create \
  0 [list $lane0_y R0] \
  1 [list [expr {$lane0_y - $channel - $sram_height}] MX] \
  2 [list [expr {$lane3_y + $sram_height + $channel}] R0] \
  3 [list $lane3_y MX]]
puts [format "floorplan: strips end at %.2f um, channels of %.2f um" $strip_end $channel]

dict for {lane strip} $strips {
  lassign $strip y orient
  foreach {x inst} [list $line_x [dict get $line_buffers $lane] $fifo_x [dict get $fifos $lane]] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Pins
# Vertical edges take Metal3 pins and horizontal edges Metal2 pins, all at least two tracks apart.
# The pixel input enters at the middle of the west edge between the two lane pairs, the coded
# output leaves on the east edge below the notch, and the south edge takes AHB-Lite, clocks,
# resets and scan east of the southern strips, where no SRAM stands in front of the pins.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set lane1_bottom [lindex [dict get $strips 1] 0]
set lane2_top [expr {[lindex [dict get $strips 2] 0] + $sram_height}]
set west_middle [expr {($lane1_bottom + $lane2_top) / 2.0}]
set south_start [expr {$strip_end + $strip_gap}]
set south_split [expr {$south_start + 0.3 * ($core_right - $south_start)}]

# The pixel bus runs south to north from lane 3's counts to lane 0's, toward the lanes it feeds,
# and the coded bus keeps its bit order up the east edge.
set pixel_pins [concat [lreverse [port_names s_pix_tdata*]] [port_names {s_pix_tvalid s_pix_tlast s_pix_tready}]]
set pixel_pins [concat [lrange $pixel_pins 0 31] [lrange $pixel_pins 64 end] [lrange $pixel_pins 32 63]]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$west_middle - 60}] [expr {$west_middle + 60}]] \
  -pin_names $pixel_pins -group -order
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_bottom + 40}] [expr {$inner_y - 40}]] \
  -pin_names [concat [port_names m_code_tdata*] [port_names {m_code_tvalid m_code_tlast m_code_tready}]] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_start $south_split] \
  -pin_names [concat [port_names scan_*] [port_names {clk_* rst_*}]] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_split [expr {$core_right - 20}]] \
  -pin_names [port_names ahb_*] -group

# Frame timing on the notch's inner edges
# The notch edges lie inside the die, where the pin placer does not reach, so we place these pins
# one by one outward from the inner corner on every second track: the lower half of the frame
# number facing east on the notch's west edge, the frame start and the upper half facing north
# on its south edge.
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
# Every flop becomes its scan twin here, before the power grid, because scan_replace fails on IHP
# once the grid exists. The chains are stitched by location after global placement.
scan_replace

# The RTL ties scan_out low until the chains exist; free the ports from that tie net now
foreach port [port_names scan_out*] {
  [$block findBTerm $port] disconnect
}

write_db $build/1_floorplan.odb
