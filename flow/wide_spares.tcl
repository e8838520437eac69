# Spare cell groups of halite_fcmp_wide for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One group: two NAND2, two NOR2, an inverter, a MUX2, an A21OI, an O21AI, an antenna diode and,
# in some groups, a scan flop. Gate inputs are tied low by the group's own tie cells, at most seven loads each
# to respect the fanout limit of 8. The gates are dont_touch; the flop takes its domain's clock and
# stays free, so the tree builder can drive it as a leaf. Its reset pin is tied high by a tie cell
# of the group: on the domain's reset it only loaded the reset tree and missed recovery at the far
# end of weak buffers (run a05), and an ECO that uses the flop connects the reset it needs.
set group_cells {
  flop sg13g2_sdfrbpq_1
  nand2_a sg13g2_nand2_1
  nand2_b sg13g2_nand2_1
  nor2_a sg13g2_nor2_1
  nor2_b sg13g2_nor2_1
  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  diode sg13g2_antennanp
}

# Nearest point on a row, so that no group lands on an SRAM, its halo or the notch
proc nearest_row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  return [lrange $best 1 end]
}

proc add_spare_group {name x y clock {with_flop 1}} {
  global group_cells spare_gates spare_nets
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  lassign [nearest_row_point $x $y] x y row_start row_end
  set roles $group_cells
  if {!$with_flop} {
    set roles [lrange $group_cells 2 end]
  }

  # Cells side by side, centred on the grid point and kept inside the row: the group's cells, three
  # low ties and, with a flop, one high tie. The reach is measured from a group's centre, and laid east
  # from the point, as revision C's are, a group with a flop stood 22 um east of it.
  set width [expr {(3 + $with_flop) * [$tie_master getWidth]}]
  foreach {role master_name} $roles {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
  }
  set x [expr {int(max($row_start, min($x - $width / 2, $row_end - $width)))}]
  set y [expr {int($y)}]
  set spot [list [expr {$x + $width / 2}] [expr {$y + [$tie_master getHeight] / 2}]]

  set ties 0
  set loads 7
  foreach {role master_name} $roles {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $clock
      set high_master [[ord::get_db] findMaster sg13g2_tiehi]
      set high_tie [odb::dbInst_create $block $high_master ${name}_tiehi]
      $high_tie setLocation $x $y
      $high_tie setPlacementStatus PLACED
      incr x [$high_master getWidth]
      set high [odb::dbNet_create $block ${name}_high]
      [$high_tie findITerm L_HI] connect $high
      [$inst findITerm RESET_B] connect $high
      lappend spare_gates $high_tie
      lappend spare_nets $high
      set inputs [list [$inst findITerm D]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {$role ne "diode" && [$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend spare_gates $inst
    }

    foreach iterm $inputs {
      if {$loads == 7} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$ties]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr x [$tie_master getWidth]
        set low [odb::dbNet_create $block ${name}_low$ties]
        [$tie findITerm L_LO] connect $low
        lappend spare_gates $tie
        lappend spare_nets $low
        incr ties
        set loads 0
      }
      $iterm connect $low
      incr loads
    }
  }
  return $spot
}

proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

set spare_gates {}
set spare_nets {}
set pix_clock [[$block findBTerm clk_pix] getNet]
set fab_clock [[$block findBTerm clk_fab] getNet]

# Grid over the core
# The groups stand on a triangular lattice, rows offset by half a spacing, with the density of a
# 110 um square grid, so every point of the L lies within 68 um of a lattice point. Every group has
# the gates, and two of every three groups a flop, as in revision C. Here the share of the area is
# set by the groups that the SRAMs' long edges add to the lattice's 165. Laid east of their points,
# groups with a flop in one of two needed 63 there and took 3.57% of the other cells' area at
# placement, over the spare check's 3.5%. Centred, they needed 21, and slimmer groups then fell
# short: a flop in one of two and no MUX2 without one gave 2.95%. Revision C's groups centred took
# 3.41% at placement, which comes to about 3.2% on the final layout, since the tree and repairs add
# about 7% of cells (revision C: 3.55% placed, 3.24% final).
set spare_pitch 110.0
set core [$block getCoreArea]
set spacing [expr {$spare_pitch * sqrt(2 / sqrt(3)) * $dbu}]
set row_pitch [expr {$spacing * sqrt(3) / 2}]
set groups 0
set bucket [expr {80 * $dbu}]
set spots {}
set lattice_row 0
for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $row_pitch}]} {
  set first_x [expr {[$core xMin] + ($lattice_row % 2 ? $spacing : $spacing / 2)}]
  for {set x $first_x} {$x < [$core xMax]} {set x [expr {$x + $spacing}]} {
    lassign [nearest_row_point $x $y] px py
    if {hypot($px - $x, $py - $y) > $row_pitch / 2} continue
    lassign [add_spare_group [format "spare_%03d" $groups] $x $y $pix_clock [expr {$groups % 3 != 2}]] sx sy
    dict lappend spots [expr {$sx / $bucket}],[expr {$sy / $bucket}] [list $sx $sy]
    incr groups
  }
  incr lattice_row
}

# Cells beside the SRAMs
# Lattice points on an SRAM are dropped, which can leave cells along its edge farther than 80 um from
# a group. Any cell whose center is farther than 70 um from a group's center gets a group of its own,
# as make spare-check measures them; the lattice alone reaches 68 um, so this adds groups beside the
# SRAMs and the notch only. Run a11 measured from the cells' corners here and left three cells up to
# 82.4 um away on the final layout.
proc nearest_spot {x y} {
  global spots bucket
  set best inf
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [expr {$x / $bucket + $i}],[expr {$y / $bucket + $j}]
      if {![dict exists $spots $key]} continue
      foreach spot [dict get $spots $key] {
        set best [expr {min($best, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
      }
    }
  }
  return $best
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  lassign [lmap value [centroid [list $inst]] {expr {int($value)}}] x y
  if {[nearest_spot $x $y] <= 70 * $dbu} continue
  lassign [add_spare_group [format "spare_%03d" $groups] $x $y $pix_clock [expr {$groups % 3 != 2}]] sx sy
  dict lappend spots [expr {$sx / $bucket}],[expr {$sy / $bucket}] [list $sx $sy]
  incr groups
}

# Around the merger's offset register
# Revision B adds about six gates to the offset loop, so we put four more groups around it.
set offset_flops [lmap pin [get_pins -quiet $offset_register_pattern] {sta::sta_to_db_inst [$pin instance]}]
if {![llength $offset_flops]} {
  error "no register matches $offset_register_pattern"
}
lassign [centroid $offset_flops] cx cy
foreach {dx dy} {-50 -50 50 -50 -50 50 50 50} {
  add_spare_group [format "spare_%03d" $groups] [expr {$cx + $dx * $dbu}] [expr {$cy + $dy * $dbu}] $pix_clock
  incr groups
}

# Around ahb_regs, on clk_fab
# Six groups ring the fabric registers so that revision B's sticky bit finds clk_fab flops there.
set fab_flops [lmap cell [all_registers -clock clk_fab -cells] {sta::sta_to_db_inst $cell}]
lassign [centroid $fab_flops] cx cy
foreach angle {0 60 120 180 240 300} {
  set x [expr {$cx + 60.0 * $dbu * cos($angle * acos(-1) / 180.0)}]
  set y [expr {$cy + 60.0 * $dbu * sin($angle * acos(-1) / 180.0)}]
  add_spare_group [format "spare_%03d" $groups] $x $y $fab_clock
  incr groups
}

# Supplies first: global_connect skips dont_touch cells
global_connect
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
