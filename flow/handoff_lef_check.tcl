# Reads an abstract LEF back beside the final database: the notch free, the pins as in the database

set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : ""}]
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]
set passed 0
set failed 0

proc item {ok name text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $text"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc lookup {dictionary key fallback} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $fallback}]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Notch from the database
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [box_rect $box]
  }
}
if {$notch eq ""} {
  error "no placement blockage at the die's north-east corner"
}
lassign $notch notch_x notch_y
set outline_area [expr {double([$die xMax]) * [$die yMax] - double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]

# Nothing of ours in the notch
# Signal wires are not walked here. The database obstructs the notch on every routing layer, and
# the router keeps out of obstructions, so the items are instances, grid shapes and that cover.
set inside 0
foreach inst [$block getInsts] {
  if {[overlap [box_rect [$inst getBBox]] $notch] > 0} {
    incr inside
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_rect $box] $notch] > 0} {
        incr inside
      }
    }
  }
}
item [expr {$inside == 0}] database_notch \
  "$inside instances or grid shapes in the notch ([um [expr {[$die xMax] - $notch_x}]] x [um [expr {[$die yMax] - $notch_y}]] um)"

set covered {}
foreach obstruction [$block getObstructions] {
  if {[box_rect [$obstruction getBBox]] eq $notch} {
    lappend covered [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set open {}
foreach layer $routing {
  if {$layer ni $covered} {
    lappend open $layer
  }
}
item [expr {[llength $open] == 0}] database_notch_cover \
  "notch obstructed in the database on [llength $covered] of [llength $routing] routing layers[expr {[llength $open] ? ", not on $open" : ""}]"

# Abstract
# The tool's own abstract serves as the damaged copy: it obstructs the bounding box on every layer.
if {[info exists ::env(HANDOFF_STOCK_LEF)]} {
  set lef $::env(HANDOFF_STOCK_LEF)
  write_abstract_lef -bloat_occupied_layers $lef
}
if {![file exists $lef] || ![file size $lef]} {
  item 0 read "$lef is missing or empty"
  puts "LEF-CHECK $passed passed, $failed failed"
  exit 1
}
read_lef -library $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  item 0 macro "no macro $design in $lef"
  puts "LEF-CHECK $passed passed, $failed failed"
  exit 1
}
item [expr {[$master getType] eq "BLOCK"}] class "CLASS [$master getType]"
item [expr {[$master getWidth] == [$die xMax] && [$master getHeight] == [$die yMax]}] size \
  "SIZE [um [$master getWidth]] BY [um [$master getHeight]], die [um [$die xMax]] x [um [$die yMax]] um"

# Obstructions
set obstructions {}
set in_notch {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [box_rect $box]
  dict lappend obstructions $layer $rect
  if {[overlap $rect $notch] > 0} {
    dict incr in_notch $layer
  }
}
item [expr {[dict size $in_notch] == 0}] obstruction_notch \
  "obstructions in the notch: [expr {[dict size $in_notch] ? $in_notch : "none"}], on [llength [dict keys $obstructions]] layers"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set area 0.0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      set area [expr {$area + [overlap $rect [list 0 0 $notch_x [$die yMax]]] + [overlap $rect [list $notch_x 0 [$die xMax] $notch_y]]}]
    }
  }
  set share [expr {100.0 * $area / $outline_area}]
  item [expr {$share > 99.0}] cover/$layer [format "%.3f%% of the L obstructed" $share]
}

# Pins against the database
set expected {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [$bterm getName] [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
  }
}
set written {}
set pins_in_notch 0
set blocked 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [box_rect $box]
      lappend written [list [$mterm getName] $layer {*}$rect]
      if {[overlap $rect $notch] > 0} {
        incr pins_in_notch
      }
      if {[dict exists $obstructions $layer]} {
        foreach obstruction [dict get $obstructions $layer] {
          if {[overlap $rect $obstruction] > 0} {
            incr blocked
          }
        }
      }
    }
  }
}
set missing 0
foreach pin $expected {
  if {$pin ni $written} {
    incr missing
  }
}
set extra 0
foreach pin $written {
  if {$pin ni $expected} {
    incr extra
  }
}
item [expr {$missing == 0 && $extra == 0}] pins \
  "[llength $written] pin shapes on [llength [$master getMTerms]] pins, $missing of the database's missing, $extra not in it"
item [expr {$pins_in_notch == 0}] pin_notch "$pins_in_notch pin shapes in the notch"
item [expr {$blocked == 0}] pin_access "$blocked pin shapes under an obstruction of their layer"

# Antenna figures against the cells and wires
# Recomputed apart from the writer: cell areas from the kit's LEF files, connections from each
# instance's pins, wire shapes by decoding each wire, and their union by the database's polygon
# sets. Written and recomputed figures must agree within 0.001 um2, under a hundredth of the
# smallest gate area of a kit cell pin (0.0975 um2).
set tolerance 0.001
set kit_gate {}
set kit_diff {}
set kit_missing {}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $design] ne "NULL"} continue
  set files [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/*/lef/[$lib getName].lef]
  if {[llength $files] != 1} {
    lappend kit_missing [$lib getName]
    continue
  }
  set handle [open [lindex $files 0]]
  set macro ""
  set pin ""
  set oxide OXIDE1
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
        set oxide OXIDE1
      }
      ANTENNAMODEL {
        set oxide [lindex $words 1]
      }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        if {[lindex $words 0] eq "ANTENNAGATEAREA" && $oxide ne "OXIDE1"} continue
        set table [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "kit_gate" : "kit_diff"}]
        dict set $table $macro/$pin [expr {max([lindex $words 1], [lookup [set $table] $macro/$pin 0.0])}]
      }
    }
  }
  close $handle
}

set pin_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL"} {
    dict set pin_nets [[$bterm getNet] getName] {}
  }
}
set net_gate {}
set net_diff {}
set unknown {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $pin_nets [$net getName]]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set key [[$inst getMaster] getName]/[$mterm getName]
    if {![dict exists $kit_gate $key] && ![dict exists $kit_diff $key]} {
      lappend unknown $key
    }
    if {[dict exists $kit_gate $key]} {
      dict set net_gate [$net getName] [expr {[lookup $net_gate [$net getName] 0.0] + [dict get $kit_gate $key]}]
    }
    if {[dict exists $kit_diff $key]} {
      dict set net_diff [$net getName] [expr {[lookup $net_diff [$net getName] 0.0] + [dict get $kit_diff $key]}]
    }
  }
}
item [expr {[llength $kit_missing] == 0 && [llength $unknown] == 0}] antenna_cells \
  "[dict size $kit_gate] gate and [dict size $kit_diff] diffusion figures from the kit's LEF[expr {[llength $kit_missing] ? ", no LEF for $kit_missing" : ""}][expr {[llength $unknown] ? ", none for [lsort -unique $unknown]" : ""}]"

# Wire metal of one net on the given layers, as {layer rects}
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
proc wire_rects {net layers} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ruled 0
  while {[set opcode [dict get $::opcodes [$decoder next]]] ne "END_DECODE"} {
    switch -- $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
        set ext ""
        if {$opcode eq "JUNCTION"} {
          lassign [$decoder getPoint] x y
        }
      }
      RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        set ruled 1
      }
      POINT - POINT_EXT {
        set next_ext ""
        if {$opcode eq "POINT"} {
          lassign [$decoder getPoint] next_x next_y
        } else {
          lassign [$decoder getPoint_ext] next_x next_y next_ext
        }
        incr count
        set shape {}
        if {$count > 1 && $next_x == $x && $next_y == $y} {
          # A repeated point with an extension starts a new segment, and one after an
          # extension cancels it. Any other is a square of the wire's width.
          if {$next_ext ne "" || $ext ne ""} {
            set ext $next_ext
            continue
          }
          set shape [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        } elseif {$count > 1} {
          set start [expr {$ext eq "" ? $half : $ext}]
          set end [expr {$next_ext eq "" ? $half : $next_ext}]
          if {$next_x == $x && $next_y > $y} {
            set shape [list [expr {$x - $half}] [expr {$y - $start}] [expr {$x + $half}] [expr {$next_y + $end}]]
          } elseif {$next_x == $x} {
            set shape [list [expr {$x - $half}] [expr {$next_y - $end}] [expr {$x + $half}] [expr {$y + $start}]]
          } elseif {$next_x > $x} {
            set shape [list [expr {$x - $start}] [expr {$y - $half}] [expr {$next_x + $end}] [expr {$y + $half}]]
          } else {
            set shape [list [expr {$next_x - $end}] [expr {$y - $half}] [expr {$x + $start}] [expr {$y + $half}]]
          }
        }
        if {[llength $shape] && [$layer getName] in $layers} {
          dict lappend result [$layer getName] $shape
        }
        set x $next_x
        set y $next_y
        set ext $next_ext
      }
      VIA - TECH_VIA {
        set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          set via_layer [[$box getTechLayer] getName]
          if {$via_layer in $layers} {
            dict lappend result $via_layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        set layer [$decoder getLayer]
        if {!$ruled} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set ext ""
      }
      RECT {
        # The binding's getRect wants C++ references, so the patch is read back by its position
        # in the wire instead.
        if {[$layer getName] in $layers} {
          set patch [$wire getShape [$decoder getJunctionId]]
          dict lappend result [$layer getName] [list [$patch xMin] [$patch yMin] [$patch xMax] [$patch yMax]]
        }
      }
    }
  }
  return $result
}

# Figures in the abstract
# Every antenna statement inside a pin must be one of the four forms the writer uses.
set figures {}
set unparsed {}
set handle [open $lef]
set pin ""
set oxide ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN" && [llength $words] == 2} {
    set pin [lindex $words 1]
    set oxide ""
    continue
  }
  if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
    continue
  }
  if {![string match ANTENNA* [lindex $words 0]]} continue
  if {$pin eq ""} {
    lappend unparsed "outside a pin: [string trim $line]"
    continue
  }
  set value [lindex $words 1]
  if {[join $words] eq "ANTENNAMODEL OXIDE1 ;"} {
    set oxide OXIDE1
    continue
  } elseif {[llength $words] == 3 && [lindex $words 0] eq "ANTENNAGATEAREA" && $oxide eq "OXIDE1"} {
    set figure gate
  } elseif {[llength $words] == 3 && [lindex $words 0] eq "ANTENNADIFFAREA"} {
    set figure diff
  } elseif {[llength $words] == 5 && [lindex $words 0] eq "ANTENNAPARTIALMETALAREA" && [lindex $words 2] eq "LAYER"} {
    set figure metal/[lindex $words 3]
  } else {
    lappend unparsed "$pin: [string trim $line]"
    continue
  }
  if {[lindex $words end] ne ";" || ![string is double -strict $value] || [dict exists $figures $pin $figure]} {
    lappend unparsed "$pin: [string trim $line]"
    continue
  }
  dict set figures $pin $figure $value
}
close $handle
item [expr {[llength $unparsed] == 0}] antenna_syntax \
  "[llength $unparsed] antenna statements not understood[expr {[llength $unparsed] ? ": [lrange $unparsed 0 4]" : ""}]"

# Written against recomputed, pin by pin
set checked {gate 0 diff 0 metal 0}
set mismatched {gate 0 diff 0 metal 0}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend signal_pins $name
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set pin_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] [box_rect $box]
    }
  }
  set expected {}
  if {$net eq "NULL"} {
    item 0 antenna_net/$name "pin has no net to recompute its figures from"
  } else {
    set gate [lookup $net_gate [$net getName] 0.0]
    set diff [lookup $net_diff [$net getName] 0.0]
    if {$io ne "OUTPUT" || $gate > 0} {
      dict set expected gate $gate
    }
    if {$io ne "INPUT" || $diff > 0} {
      dict set expected diff $diff
    }
    set wires [wire_rects $net [dict keys $pin_shapes]]
    dict for {layer rects} $pin_shapes {
      set merged [odb::newSetFromRect {*}[lindex $rects 0]]
      foreach rect [concat [lrange $rects 1 end] [lookup $wires $layer {}]] {
        set merged [odb::orSet $merged [odb::newSetFromRect {*}$rect]]
      }
      set area 0.0
      foreach rect [odb::getRectangles $merged] {
        set area [expr {$area + [$rect area]}]
      }
      dict set expected metal/$layer [expr {$area / $dbu / $dbu}]
    }
  }
  set written [lookup $figures $name {}]
  foreach figure [lsort -unique [concat [dict keys $expected] [dict keys $written]]] {
    set kind [lindex [split $figure /] 0]
    dict incr checked $kind
    set label [dict get {gate "gate area" diff "diffusion area" metal "partial metal area"} $kind]
    if {$kind eq "metal"} {
      append label " on [lindex [split $figure /] 1]"
    }
    if {![dict exists $expected $figure]} {
      set text "$label written [dict get $written $figure], none expected on this pin"
    } elseif {![dict exists $written $figure]} {
      set text "$label missing, recomputed [format %.4f [dict get $expected $figure]] um2"
    } elseif {abs([dict get $written $figure] - [dict get $expected $figure]) > $tolerance} {
      set text "$label written [dict get $written $figure], recomputed [format %.4f [dict get $expected $figure]] um2"
    } else {
      continue
    }
    dict incr mismatched $kind
    item 0 antenna_$kind/$name $text
  }
}
set strays {}
foreach name [dict keys $figures] {
  if {$name ni $signal_pins} {
    lappend strays $name
  }
}
foreach {kind label} {gate "gate areas" diff "diffusion areas" metal "partial metal areas"} {
  item [expr {[dict get $mismatched $kind] == 0}] antenna_$kind \
    "[dict get $checked $kind] $label on [llength $signal_pins] signal pins, [dict get $mismatched $kind] missing, stray or off by more than $tolerance um2"
}
item [expr {[llength $strays] == 0}] antenna_pins "antenna figures on [llength $strays] pins that are not signal pins[expr {[llength $strays] ? ": $strays" : ""}]"

puts "LEF-CHECK $passed passed, $failed failed"
exit [expr {$failed > 0}]
