# Abstract LEF of halite_fcmp: the L outline, its pins, and obstructions that leave the notch free

set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set reports $build/reports
file mkdir $handoff $reports
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# Notch
# The notch is the placement blockage at the die's north-east corner, as in flow/finish.tcl.
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $width && [$box yMax] == $height} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "no placement blockage at the die's north-east corner"
}
lassign $notch notch_x notch_y
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_line {rect} {
  lassign $rect x0 y0 x1 y1
  return "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Interval lists {{low high} ...}, merged and sorted
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc subtract_intervals {cover cuts} {
  set result {}
  foreach interval $cover {
    lassign $interval low high
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} continue
      if {$cut_low > $low} {
        lappend result [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$low < $high} {
      lappend result [list $low $high]
    }
  }
  return $result
}

# Region minus holes as rectangles
# Every rectangle edge starts a slab, so each slab is either inside or outside every rectangle.
# A rectangle grows east while its slab interval repeats.
proc subtract_rects {region holes} {
  set xs {}
  foreach rect [concat $region $holes] {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set result {}
  set open {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set cover {}
    foreach rect $region {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cover [list $y0 $y1]
      }
    }
    set cuts {}
    foreach rect $holes {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cuts [list $y0 $y1]
      }
    }
    set next {}
    foreach interval [subtract_intervals [merge_intervals $cover] [merge_intervals $cuts]] {
      dict set next $interval [expr {[dict exists $open $interval] ? [dict get $open $interval] : $left}]
    }
    dict for {interval start} $open {
      if {![dict exists $next $interval]} {
        lappend result [list $start [lindex $interval 0] $left [lindex $interval 1]]
      }
    }
    set open $next
  }
  dict for {interval start} $open {
    lappend result [list $start [lindex $interval 0] [lindex $xs end] [lindex $interval 1]]
  }
  return $result
}

# Area of a union of rectangles in um2
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set cover {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cover [list $y0 $y1]
      }
    }
    foreach interval [merge_intervals $cover] {
      set area [expr {$area + double($right - $left) * ([lindex $interval 1] - [lindex $interval 0])}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# Antenna figures of the cells
# The Tcl binding of dbMTerm returns its antenna areas only into a C++ vector, so each library
# of the database is written out as LEF and read back as text. A pin that gives an area on
# several layers counts with the largest, which is the figure once all its layers are built.
set cell_gate {}
set cell_diff {}
foreach lib [[ord::get_db] getLibs] {
  set scratch $reports/handoff_cells.lef
  odb::write_macro_lef $lib $scratch
  set handle [open $scratch]
  set macro ""
  set pin ""
  set model OXIDE1
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      set model OXIDE1
      continue
    }
    regexp {^\s+ANTENNAMODEL\s+(\S+)} $line -> model
    if {![regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} continue
    if {$kind eq "GATE" && $model ne "OXIDE1"} continue
    set table [expr {$kind eq "GATE" ? "cell_gate" : "cell_diff"}]
    set key $macro/$pin
    if {![dict exists [set $table] $key] || $area > [dict get [set $table] $key]} {
      dict set $table $key $area
    }
  }
  close $handle
  file delete $scratch
}

# Antenna figures of the pins
# Partial metal area: the union of the net's wire, via and pin metal on the pin's layer.
set antenna {}
set largest {}
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
set wire_walk [odb::dbWirePathItr]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  set metal {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$net eq "NULL"} {
    error "pin $name has no net"
  }

  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set key [[$mterm getMaster] getName]/[$mterm getName]
    set found 0
    if {[dict exists $cell_gate $key]} {
      set gate [expr {$gate + [dict get $cell_gate $key]}]
      incr found
    }
    if {[dict exists $cell_diff $key]} {
      set diff [expr {$diff + [dict get $cell_diff $key]}]
      incr found
    }
    if {!$found} {
      error "pin $name: cell pin $key on its net has no antenna area in the library"
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_walk begin $wire
    while {[$wire_walk getNextPath $wire_path]} {
      while {[$wire_walk getNextShape $wire_piece]} {
        set shape [odb::dbWirePathShape_shape_get $wire_piece]
        if {![$shape isVia]} {
          set layer [[$shape getTechLayer] getName]
          if {[dict exists $metal $layer]} {
            dict lappend metal $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[dict exists $metal $layer]} {
            dict lappend metal $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
        }
      }
    }
  }

  set lines {}
  set metal_area 0.0
  dict for {layer rects} $metal {
    set area [union_area $rects]
    set metal_area [expr {$metal_area + $area}]
    lappend lines "    ANTENNAPARTIALMETALAREA [format %.4f $area] LAYER $layer ;"
  }
  set io [$bterm getIoType]
  if {$io ne "INPUT" || $diff > 0} {
    lappend lines "    ANTENNADIFFAREA [format %.4f $diff] ;"
  }
  if {$io ne "OUTPUT" || $gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;" "    ANTENNAGATEAREA [format %.4f $gate] ;"
  }
  dict set antenna $name $lines
  foreach {kind value} [list gate $gate diff $diff metal $metal_area] {
    if {![dict exists $largest $kind] || $value > [lindex [dict get $largest $kind] 0]} {
      dict set largest $kind [list $value $name]
    }
  }
}

# Pins
set pin_lines {}
set cutouts {}
set pin_sides {}
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set type [$bterm getSigType]
  set use [expr {$type in {POWER GROUND CLOCK} ? $type : "SIGNAL"}]
  lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
  if {[dict exists $antenna $name]} {
    lappend pin_lines {*}[dict get $antenna $name]
  }
  foreach bpin [$bterm getBPins] {
    lappend pin_lines "    PORT"
    set port_layer ""
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer ne $port_layer} {
        lappend pin_lines "      LAYER $layer ;"
        set port_layer $layer
      }
      lappend pin_lines [rect_line $rect]

      # Obstructions keep the layer's spacing from every pin
      set space [[$box getTechLayer] getSpacing]
      lassign $rect x0 y0 x1 y1
      dict lappend cutouts $layer [list [expr {$x0 - $space}] [expr {$y0 - $space}] \
        [expr {$x1 + $space}] [expr {$y1 + $space}]]

      if {$type in {POWER GROUND}} {
        set side "over the L"
      } elseif {$x0 == 0} {
        set side west
      } elseif {$x1 == $width} {
        set side east
      } elseif {$y0 == 0} {
        set side south
      } elseif {$y1 == $height} {
        set side north
      } elseif {$x1 == $notch_x && $y0 >= $notch_y} {
        set side "notch, west edge"
      } elseif {$y1 == $notch_y && $x0 >= $notch_x} {
        set side "notch, south edge"
      } else {
        error "pin $name is on no edge of the L"
      }
      regsub {\[\d+\]$} $name {[*]} group
      dict lappend pin_sides "$side $layer" $group
    }
    lappend pin_lines "    END"
  }
  lappend pin_lines "  END $name"
}

# Obstructions
# Metal1 to Metal5 carry the block's signals, so the whole L is obstructed there except around the
# pins. TopMetal1 and TopMetal2 hold only the grid, so they are obstructed by its own shapes, and the
# chip can route between its straps. The TopMetal2 straps are the supply pins themselves.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set obs_lines {}
foreach layer $signal_layers {
  set holes [expr {[dict exists $cutouts $layer] ? [dict get $cutouts $layer] : {}}]
  lappend obs_lines "    LAYER $layer ;"
  foreach rect [subtract_rects $outline $holes] {
    lappend obs_lines [rect_line $rect]
  }
}

set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach layer {TopMetal1 TopMetal2} {
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni $pin_boxes} {
          lappend shapes [lrange $shape 1 end]
        }
      }
    }
  }
  if {[llength $shapes]} {
    lappend obs_lines "    LAYER $layer ;"
    foreach rect [lsort -unique $shapes] {
      lappend obs_lines [rect_line $rect]
    }
  }
}

# LEF
set design [$block getName]
set handle [open $handoff/$design.lef w]
puts $handle "# Written by flow/handoff.tcl from $build/final.odb"
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle ""
puts $handle "MACRO $design"
puts $handle "  CLASS BLOCK ;"
puts $handle "  FOREIGN $design 0 0 ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  SIZE [um $width] BY [um $height] ;"
puts $handle [join $pin_lines \n]
puts $handle "  OBS"
puts $handle [join $obs_lines \n]
puts $handle "  END"
puts $handle "END $design"
puts $handle ""
puts $handle "END LIBRARY"
close $handle

# Outline and pins by edge
set handle [open $reports/handoff_pins.txt w]
puts $handle "die [um $width] x [um $height] um, notch [um [expr {$width - $notch_x}]] x [um [expr {$height - $notch_y}]] um from ([um $notch_x], [um $notch_y])"
dict for {key names} $pin_sides {
  set counts {}
  foreach name $names {
    dict incr counts $name
  }
  set groups {}
  dict for {name count} $counts {
    lappend groups [expr {$count > 1 ? "$name ($count)" : $name}]
  }
  puts $handle "[format %-24s $key] [llength $names] shapes: [join $groups {, }]"
}
foreach {kind label} {gate "gate area" diff "diffusion area" metal "partial metal"} {
  lassign [dict get $largest $kind] value name
  puts $handle "[format %-24s "antenna $label"] largest [format %.4f $value] um2 on $name"
}
close $handle
puts "lef: [llength $pin_lines] pin lines, [llength $obs_lines] obstruction lines"
