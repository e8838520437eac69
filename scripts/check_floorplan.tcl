# Placed halite_fcmp against its floorplan, scan and spare targets

set design_source $::env(PLACED_DB)
source flow/setup.tcl
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Allowed lane cells outside their channels, and signal nets across each strip, by lane
# Only strips 1 and 2 may be crossed, by the frame controls that lanes 0 and 1 take from the
# southern channel and by the reset and scan-enable trees (doc/plan.rst, section Floorplan). The
# last 200 um of each strip are its east crossing, where every FIFO's read data and its prefetch
# unit turn toward the funnel, so neither count looks there. Lane 1's prefetch unit may leave up to
# eight of its registers just beyond that crossing in channel B, since the funnel draws them south.
set outside_channel_allowed {0 0 1 8 2 0 3 0}
set strip_crossings_allowed {0 0 1 24 2 24 3 0}
set east_crossing [expr {200 * $dbu}]

proc result {ok item detail {findings {}}} {
  global passed failed
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  foreach finding [lrange $findings 0 19] {
    puts "       $finding"
  }
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Outline and notch
# The specification's notch is 35% of the width and 40% of the height at the north-east corner.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $width && [$box yMax] == $height} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  result 0 notch "no placement blockage covers the north-east corner"
  lassign [list [expr {0.65 * $width}] [expr {0.6 * $height}] $width $height] nx ny
} else {
  lassign $notch nx ny
  set fraction_x [expr {1.0 - $nx / double($width)}]
  set fraction_y [expr {1.0 - $ny / double($height)}]
  result [expr {abs($fraction_x - 0.35) < 0.01 && abs($fraction_y - 0.40) < 0.01}] notch \
    [format "%.3f of the width, %.3f of the height" $fraction_x $fraction_y]
}

# The L in the core ends one core margin short of the notch
set inner_x [expr {$nx - [$core xMin]}]
set inner_y [expr {$ny - [$core yMin]}]
set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $inner_x}]] * [um [expr {[$core yMax] - $inner_y}]]}]

# Notch empty
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $inner_x $inner_y $width $height]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $inner_x $inner_y $width $height]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $nx $ny $width $height]} {
        lappend intruders "[$net getName] on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
result [expr {![llength $intruders]}] notch_empty "[llength $intruders] cells, rows or grid wires in the notch" $intruders

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $nx && [$box yMin] <= $ny && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open_layers [$layer getName]
  }
}
result [expr {![llength $open_layers]}] notch_obstructions \
  [expr {[llength $open_layers] ? "no obstruction on $open_layers" : "every routing layer"}]

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells of the final layout are not placed cells
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $l_area}]
result [expr {$placed <= 0.70}] utilization_placed \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, L %.0f um2), at most 70%%" \
    [expr {100 * $placed}] $cell_area $macro_area $l_area]

set synth_report [file join [file dirname $design_source] synth_report.txt]
if {[catch {open $synth_report} handle]} {
  result 0 utilization_start "can't read $synth_report"
} else {
  set text [read $handle]
  close $handle
  regexp {standard-cell area\s+(\d+)} $text -> synth_cells
  regexp {SRAM area\s+(\d+)} $text -> synth_macros
  set start [expr {($synth_cells + $synth_macros) / $l_area}]
  result [expr {abs($start - 0.52) <= 0.01}] utilization_start \
    [format "%.1f%% of the L from synthesis, the specification's 52%%" [expr {100 * $start}]]
}

# SRAM strips
# Lanes 0 and 2 face their pins down (R0) and lanes 1 and 3 up (MX), line buffer west of FIFO,
# every macro on the manufacturing grid, 20 um inside the core and 40 um from the next.
set problems {}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {lane\w*\\?\[(\d+)\\?\]} $name -> lane
  set expected [expr {$lane % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  set clearance [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin], [$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]
  if {$clearance < 20 * $dbu} {
    lappend problems [format "%s is %.1f um from the core edge" $name [um $clearance]]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    set gap [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$gap < 40 * $dbu} {
      lappend problems [format "%s is %.1f um from %s" $name [um $gap] [$other getName]]
    }
  }
}
result [expr {[llength $macros] == 8 && ![llength $problems]}] macros \
  "[llength $macros] SRAMs, R0 or MX as their lanes need, spaced and on grid" $problems

# Keep-outs around the SRAMs
set crowding {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[overlaps $box [expr {[$m xMin] - 3 * $dbu}] [expr {[$m yMin] - 3 * $dbu}] [expr {[$m xMax] + 3 * $dbu}] [expr {[$m yMax] + 3 * $dbu}]]} {
      lappend crowding [$inst getName]
    }
  }
}
result [expr {![llength $crowding]}] keepouts "[llength $crowding] cells within 3 um of an SRAM" $crowding

# Lane strips
# A lane's strip is the box around its line buffer and FIFO. Its pins face south when R0 and north
# when MX, and its back faces the other way. The line buffer is the 256x16 macro, or in the wide
# derivative, where both are 256x32, the instance that FLOORPLAN_LINE_BUFFERS matches (*u_line_buffer*).
set line_buffers [expr {[info exists ::env(FLOORPLAN_LINE_BUFFERS)] ? $::env(FLOORPLAN_LINE_BUFFERS) : ""}]
set lane_macros {}
foreach inst $macros {
  regexp {lane\w*\\?\[(\d+)\\?\]} [$inst getName] -> lane
  if {$line_buffers ne ""} {
    set kind [expr {[string match $line_buffers [$inst getName]] ? "line" : "fifo"}]
  } else {
    set kind [expr {[[$inst getMaster] getName] eq [lindex $sram_masters 0] ? "line" : "fifo"}]
  }
  dict set lane_macros $lane $kind $inst
}
set strip_boxes {}
set strip_sides {}
set strip_problems {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $lane_macros $lane line] || ![dict exists $lane_macros $lane fifo]} {
    lappend strip_problems "lane $lane has no line buffer or no FIFO"
    continue
  }
  set line [dict get $lane_macros $lane line]
  set line_box [$line getBBox]
  set fifo_box [[dict get $lane_macros $lane fifo] getBBox]
  switch [$line getOrient] {
    R0 { dict set strip_sides $lane south }
    MX { dict set strip_sides $lane north }
    default {
      lappend strip_problems "lane $lane is [$line getOrient], so its pin side is unknown"
      continue
    }
  }
  dict set strip_boxes $lane [list \
    [expr {min([$line_box xMin], [$fifo_box xMin])}] [expr {min([$line_box yMin], [$fifo_box yMin])}] \
    [expr {max([$line_box xMax], [$fifo_box xMax])}] [expr {max([$line_box yMax], [$fifo_box yMax])}]]
}

# Lane cells outside their channels
# Within its strip's x-range a lane cell must lie in the channel that its pins face, up to the next
# strip or the core edge, so a cell past the next strip counts as well as one behind its own.
# Lane cells are those named under gen_lane[i] or gen_prefetch[i]. Synthesis leaves combinational
# cells unnamed, so the count covers the lanes' registers, clock gates and a few buffers only.
set channels {}
dict for {lane box} $strip_boxes {
  lassign $box x0 y0 x1 y1
  if {[dict get $strip_sides $lane] eq "south"} {
    set far [$core yMin]
    dict for {other other_box} $strip_boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 && $ox0 < $x1 && $ox1 > $x0} {
        set far [expr {max($far, $oy1)}]
      }
    }
    dict set channels $lane [list $far $y0]
  } else {
    set far [$core yMax]
    dict for {other other_box} $strip_boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$oy0 >= $y1 && $ox0 < $x1 && $ox1 > $x0} {
        set far [expr {min($far, $oy0)}]
      }
    }
    dict set channels $lane [list $y1 $far]
  }
}
set outside {}
set outside_units {}
set lane_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^gen_(lane|prefetch)\[(\d+)\]\.([^.]*)} $name -> kind lane unit]} continue
  dict incr lane_cells $lane
  if {![dict exists $strip_boxes $lane]} continue
  lassign [dict get $strip_boxes $lane] x0 y0 x1 y1
  lassign [dict get $channels $lane] bottom top
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x0 || $x > $x1 - $east_crossing || ($y >= $bottom && $y <= $top) || ($y >= $y0 && $y <= $y1)} continue
  set where [expr {([dict get $strip_sides $lane] eq "south") == ($y > $y1) ? "behind" : "beyond"}]
  dict incr outside [list $lane $where]
  if {$kind eq "prefetch"} {
    set unit u_prefetch
  } elseif {![string match u_* $unit]} {
    set unit "lane registers"
  }
  dict incr outside_units [list $lane $unit]
}
proc count_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}
set side_problems $strip_problems
set counts {}
dict for {lane side} $strip_sides {
  set behind [count_of $outside [list $lane behind]]
  set beyond [count_of $outside [list $lane beyond]]
  lappend counts "lane $lane [expr {$behind + $beyond}] of [count_of $lane_cells $lane]"
  if {$behind + $beyond > [dict get $outside_channel_allowed $lane]} {
    set units [dict filter $outside_units script {key cells} {expr {[lindex $key 0] == $lane}}]
    set units [lsort -integer -decreasing -stride 2 -index 1 $units]
    set units [lmap {key cells} $units {string cat [lindex $key 1] " " $cells}]
    lappend side_problems "lane $lane: $behind cells behind its strip, $beyond past the strip it faces, at most\
      [dict get $outside_channel_allowed $lane] ([join $units {, }])"
  }
}
result [expr {[dict size $strip_sides] == 4 && ![llength $side_problems]}] lane_sides \
  "named lane cells outside their channels: [join $counts {, }]" $side_problems

# Cells in the strips' gaps
# Between each line buffer and its FIFO, between the core's west edge and each line buffer, and
# between two strips whose backs face each other no cell has SRAM pins to reach.
set gaps {}
dict for {lane box} $strip_boxes {
  lassign $box x0 y0 x1 y1
  set line_box [[dict get $lane_macros $lane line] getBBox]
  set fifo_box [[dict get $lane_macros $lane fifo] getBBox]
  lappend gaps [list "lane $lane line buffer to FIFO" [$line_box xMax] $y0 [$fifo_box xMin] $y1]
  lappend gaps [list "lane $lane west end" [$core xMin] $y0 [$line_box xMin] $y1]
}
dict for {upper upper_box} $strip_boxes {
  if {[dict get $strip_sides $upper] ne "north"} continue
  lassign $upper_box ux0 uy0 ux1 uy1
  set facing {}
  dict for {lower lower_box} $strip_boxes {
    lassign $lower_box lx0 ly0 lx1 ly1
    if {$ly1 > $uy0 || $lx0 >= $ux1 || $lx1 <= $ux0} continue
    if {$facing eq "" || $ly1 > [lindex [dict get $strip_boxes $facing] 3]} {
      set facing $lower
    }
  }
  if {$facing eq "" || [dict get $strip_sides $facing] ne "south"} continue
  lassign [dict get $strip_boxes $facing] lx0 ly0 lx1 ly1
  lappend gaps [list "lanes $upper and $facing back to back" [expr {max($ux0, $lx0)}] $ly1 [expr {min($ux1, $lx1)}] $uy0]
}
set gap_cells {}
set signal_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![dict exists $signal_masters $master]} {
    dict set signal_masters $master [llength [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]]
  }
  # Fill and decap cells have no signal pins to route
  if {![dict get $signal_masters $master]} continue
  set box [$inst getBBox]
  foreach gap $gaps {
    if {[overlaps $box {*}[lrange $gap 1 4]]} {
      dict lappend gap_cells [lindex $gap 0] [$inst getName]
    }
  }
}
set gap_total 0
set gap_findings {}
dict for {name cells} $gap_cells {
  incr gap_total [llength $cells]
  lappend gap_findings "$name: [llength $cells] cells ([join [lrange $cells 0 2] {, }][expr {[llength $cells] > 3 ? ", ..." : ""}])"
}
result [expr {[dict size $strip_boxes] == 4 && $gap_total == 0}] strip_gaps \
  "$gap_total cells in [dict size $gap_cells] of [llength $gaps] gaps" $gap_findings

# East crossing
# Lanes 0 and 1's read data and prefetch control leave the north-west arm through the gap between the
# strips' east end and the notch. The gap is narrowest where the notch's bottom edge meets it, beside
# lane 1's FIFO: there the FIFO bounds it on the west and the notch on the east. Each net with a pin
# north of that edge and a pin below the notch takes a vertical track there on Metal2 or Metal4, clock
# nets included, and the tracks must fit in the gap. Until run a25 the item drew its line at lane 1's
# strip bottom, 126 um lower, where the core is open to the east, and so counted nets that never enter
# the gap: 279 to 292 signal nets on a25's routed A, B, C and grade, against 187 to 243 nets this way.
# On a25's routed revision A, 196 nets have a vertical wire across that edge within the gap (79 on
# Metal2, 117 on Metal4; scripts/routed_crossing.py), nets that stay in the gap included.
set strips_east 0
dict for {strip box} $strip_boxes {
  set strips_east [expr {max($strips_east, [lindex $box 2])}]
}
set east_gap [expr {$nx - [$core xMin] - $strips_east}]
set east_nets 0
set east_clock_nets 0

# Nets across the strips
# A signal net crosses a strip when it has pins both north and south of it within the strip's
# x-range short of its east crossing. A strip's own SRAM pins count on its pin side.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set clock [expr {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $net]}]
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set inst [$iterm getInst]
    set lane ""
    if {[[$inst getMaster] isBlock]} {
      regexp {lane\w*\\?\[(\d+)\\?\]} [$inst getName] -> lane
    }
    lappend pins [list $x $y $lane]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] ""]
      break
    }
  }
  if {[llength $pins] < 2} continue
  set name [$net getName]
  set in_arm 0
  set below_notch 0
  foreach pin $pins {
    lassign $pin x y
    if {$y > $ny && $x < $nx} {
      set in_arm 1
    } elseif {$x > $strips_east && $y < $ny} {
      set below_notch 1
    }
  }
  if {$in_arm && $below_notch} {
    incr east_nets
    incr east_clock_nets $clock
  }
  if {$clock} continue
  dict for {strip box} $strip_boxes {
    lassign $box x0 y0 x1 y1
    set north 0
    set south 0
    foreach pin $pins {
      lassign $pin x y lane
      if {$x < $x0 || $x > $x1 - $east_crossing} continue
      if {$lane eq $strip} {
        set [dict get $strip_sides $strip] 1
      } elseif {$y > $y1} {
        set north 1
      } elseif {$y < $y0} {
        set south 1
      }
    }
    if {$north && $south} {
      set xs [lmap pin $pins {lindex $pin 0}]
      set ys [lmap pin $pins {lindex $pin 1}]
      set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      dict lappend crossings $strip [list $length $name]
    }
  }
}
for {set strip 0} {$strip < 4} {incr strip} {
  set nets [expr {[dict exists $crossings $strip] ? [dict get $crossings $strip] : {}}]
  set worst [lrange [lsort -real -decreasing -index 0 $nets] 0 9]
  result [expr {[dict exists $strip_boxes $strip] && [llength $nets] <= [dict get $strip_crossings_allowed $strip]}] \
    strip_crossings_$strip "[llength $nets] signal nets cross lane $strip's strip, at most [dict get $strip_crossings_allowed $strip]" \
    [lmap net $worst {format "%8.1f um  %s" {*}$net}]
}

set east_tracks [expr {$east_nets * 0.48 / 2}]
result [expr {$east_nets > 0 && $east_tracks <= [um $east_gap]}] east_crossing \
  [format "%d nets (%d of them clock nets) between the arm north of the notch's bottom edge and the region below the notch, %.1f um of tracks on Metal2 and Metal4 in a gap of %.1f um" \
    $east_nets $east_clock_nets $east_tracks [um $east_gap]]

# Pin sides
# Pixel input west, coded output east below the notch, frame timing on the notch's inner edges
# within 100 um of the inner corner, AHB-Lite, clocks, resets and scan south; every pin on Metal2
# or Metal3 with 40 um clear of SRAMs in front of it.
proc side_of {box} {
  global width height nx ny
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  if {([$box xMax] == $nx && $cy >= $ny) || ([$box yMax] == $ny && $cx >= $nx)} { return notch }
  return inside
}
set wrong {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          lappend wrong "$name has a pin on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [side_of $box]
  switch -glob $name {
    s_pix_* { set expected west }
    m_code_* { set expected east }
    ftu_* { set expected notch }
    default { set expected south }
  }
  if {$side ne $expected} {
    lappend wrong "$name $side, not $expected"
  }
  if {$expected eq "east" && $y >= $ny} {
    lappend wrong "$name east but beside the notch"
  }
  if {$expected eq "notch" && hypot($x - $nx, $y - $ny) > 100 * $dbu} {
    lappend wrong "$name [format %.0f [um [expr {hypot($x - $nx, $y - $ny)}]]] um from the inner corner"
  }
  if {$layer ni {Metal2 Metal3}} {
    lappend wrong "$name on $layer"
  }
  set reach [expr {40 * $dbu}]
  switch $side {
    west { set front [list $x [expr {$y - 1}] [expr {$x + $reach}] [expr {$y + 1}]] }
    east { set front [list [expr {$x - $reach}] [expr {$y - 1}] $x [expr {$y + 1}]] }
    south { set front [list [expr {$x - 1}] $y [expr {$x + 1}] [expr {$y + $reach}]] }
    default { set front {} }
  }
  foreach macro $macros {
    if {[llength $front] && [overlaps [$macro getBBox] {*}$front]} {
      lappend wrong "$name faces [$macro getName]"
    }
  }
}
result [expr {![llength $wrong]}] pin_sides \
  "[llength [$block getBTerms]] ports, [llength $wrong] off their edges, $supply_pins supply pins" $wrong

# Routing layers
# Signals stay on Metal1 to Metal5, in the database and in the flow's own settings.
# The Tcl interface can't walk a routed wire's shapes, so a routed database is judged by the DEF
# written beside it, whose NETS section holds every signal wire.
set high {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set def [file rootname $::env(PLACED_DB)].def
  if {[catch {open $def} handle]} {
    lappend high "routed database without its DEF $def"
  } else {
    set in_nets 0
    set net_name ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        break
      } elseif {$in_nets} {
        regexp {^\s*-\s+(\S+)} $line -> net_name
        if {[regexp {TopMetal} $line] && $net_name ni $high} {
          lappend high $net_name
        }
      }
    }
    close $handle
    if {!$in_nets} {
      lappend high "no NETS section in $def"
    }
  }
}
set settings {}
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> top]} {
      lappend settings $top
    }
  }
  close $handle
}
result [expr {![llength $high] && [llength $settings] && [lsort -unique $settings] eq "Metal5"}] routing_layers \
  "flow tops signals at [lsort -unique $settings], [llength $high] nets above Metal5" $high

# Scan chains
# Traced from each scan_in through SCD pins, and through any repair buffers and hold delay cells, to a
# scan_out.
proc scan_successors {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set domain_of {}
foreach clock {clk_pix clk_fab} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [sta::sta_to_db_inst $cell] $clock
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [dict keys $domain_of] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {![llength $plain_flops]}] scan_flops "$scan_flops scan flops, [llength $plain_flops] without scan" $plain_flops

set chains {}
set chained 0
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members {}
  set reached 0
  while {$net ne "NULL" && [llength $members] <= $scan_flops} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or stops after [llength $members] flops: [lrange $next 0 2]"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      set reached [expr {$target eq "scan_out\[$chain\]"}]
      break
    }
    lappend members $target
    set net [[$target findITerm Q] getNet]
  }
  if {!$reached} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
  set clocks [lsort -unique [lmap inst $members {expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : "none"}}]]
  if {[llength $clocks] != 1} {
    lappend chain_problems "chain $chain mixes clocks $clocks"
  }
  set last [lindex $members end]
  if {$last ne ""} {
    set driver [[[$last findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $domain_of [$driver getInst]] && [dict get $domain_of [$driver getInst]] ne [dict get $domain_of $last]} {
      lappend chain_problems "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
  dict lappend chains [lindex $clocks 0] [llength $members]
  incr chained [llength $members]
}
set lengths {}
dict for {clock counts} $chains {
  lappend lengths "$clock: $counts"
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend chain_problems "$clock chains are unbalanced ($counts)"
  }
}
if {[dict exists $chains clk_pix] && [llength [dict get $chains clk_pix]] != 7 || [dict exists $chains clk_fab] && [llength [dict get $chains clk_fab]] != 1} {
  lappend chain_problems "expected seven clk_pix chains and one clk_fab chain"
}
if {$chained != $scan_flops} {
  lappend chain_problems "$chained flops in chains of $scan_flops scan flops"
}
result [expr {![llength $chain_problems]}] scan_chains "8 chains, [join $lengths {; }]" $chain_problems

# Spares
# About 3% of the standard-cell area, a group within 80 um of every cell, at least five groups
# within one 110 um pitch of the offset register and six clk_fab spare flops by ahb_regs.
set groups {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bucket_size [expr {80 * $dbu}]
set buckets {}
set spots {}
dict for {group points} $groups {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  set spot [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  dict set spots $group $spot
  dict lappend buckets [expr {[lindex $spot 0] / $bucket_size}],[expr {[lindex $spot 1] / $bucket_size}] $spot
}
set far {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best inf
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [expr {$x / $bucket_size + $i}],[expr {$y / $bucket_size + $j}]
      if {![dict exists $buckets $key]} continue
      foreach spot [dict get $buckets $key] {
        set best [expr {min($best, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
      }
    }
  }
  if {$best > 80 * $dbu} {
    lappend far [$inst getName]
  }
}
set share [expr {100 * $spare_area / ($cell_area - $spare_area)}]
# The 3% area budget is judged with the routed design by scripts/checks.mk; here only the reach
result [expr {![llength $far]}] spares \
  [format "%d groups, %.1f%% of the other cells' area, %d cells farther than 80 um" \
    [dict size $groups] $share [llength $far]] $far

set offset_flops [lmap pin [get_pins -quiet $offset_register_pattern] {sta::sta_to_db_inst [$pin instance]}]
set near_offset 0
if {[llength $offset_flops]} {
  set box [[lindex $offset_flops 0] getBBox]
  dict for {group spot} $spots {
    if {hypot([lindex $spot 0] - [$box xMin], [lindex $spot 1] - [$box yMin]) <= 110 * $dbu} {
      incr near_offset
    }
  }
}
result [expr {$near_offset >= 5}] spares_offset "$near_offset groups within 110 um of the offset register"

set fab_spares 0
set fab_flops [lmap cell [all_registers -clock clk_fab -cells] {sta::sta_to_db_inst $cell}]
foreach inst $fab_flops {
  if {[string match spare_* [$inst getName]]} {
    incr fab_spares
  }
}
result [expr {$fab_spares >= 6}] spares_fabric "$fab_spares spare flops on clk_fab"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
