# Spare cell budget of the placed halite_fcmp

set_thread_count 3
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {ok item detail {findings {}}} {
  global passed failed
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  foreach finding [lrange $findings 0 9] {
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Spare groups and the other cells
# Fill and decap cells (class CORE SPACER) of a routed database count neither way.
set groups {}
set spare_flops {}
set others {}
set spare_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
    if {$role eq "flop"} {
      lappend spare_flops $inst
    }
  } else {
    set other_area [expr {$other_area + $area}]
    lappend others $inst
  }
}
if {![dict size $groups]} {
  result 0 spare_groups "no spare_* cells in $::env(PLACED_DB)"
  exit 1
}

# Area
# The target is 3% of the other cells' area. Less would short revision B's reserve, and we accept more
# only as far as it still rounds to 3%.
set share [expr {100.0 * $spare_area / $other_area}]
result [expr {$share >= 3.0 && $share < 3.5}] spare_area [format "%.2f%% of the other standard cells' area, target 3%% (%d groups, %.0f um2 of spares, %.0f um2 of other cells)" \
  $share [dict size $groups] $spare_area $other_area]

# Group positions, bucketed by 80 um
set bucket [expr {80 * $dbu}]
set spots {}
set buckets {}
dict for {group members} $groups {
  set sx 0
  set sy 0
  foreach inst $members {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  set spot [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  dict set spots $group $spot
  dict lappend buckets [expr {[lindex $spot 0] / $bucket}],[expr {[lindex $spot 1] / $bucket}] $spot
}

# Reach
# A group within 80 um lies in the cell's bucket or one of its eight neighbours, so a cell with none
# there is farther than 80 um; we then search every group to report its true distance.
proc nearest_group {x y} {
  global buckets bucket spots
  set best inf
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [expr {$x / $bucket + $i}],[expr {$y / $bucket + $j}]
      if {![dict exists $buckets $key]} continue
      foreach spot [dict get $buckets $key] {
        set best [expr {min($best, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
      }
    }
  }
  if {$best > $bucket} {
    dict for {group spot} $spots {
      set best [expr {min($best, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
    }
  }
  return $best
}

set worst 0.0
set worst_cell ""
set far {}
foreach inst $others {
  set distance [nearest_group {*}[center $inst]]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [plain_name $inst]
  }
  if {$distance > 80 * $dbu} {
    lappend far [format "%s at %.1f um" [plain_name $inst] [um $distance]]
  }
}
result [expr {![llength $far]}] spare_reach [format "worst %.1f um to the nearest group (%s), limit 80 um, %d cells beyond" \
  [um $worst] $worst_cell [llength $far]] $far

# Clock of each flop
# We follow the clock pin's net back through buffers and inverters to a port. A clock gate on the way
# makes the flop gated, which a spare must not be.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      set gated 1
    } else {
      break
    }
  }
  return [list none $gated]
}

set leaves {clk_pix {} clk_fab {}}
set stray {}
foreach inst $spare_flops {
  lassign [clock_source $inst] clock gated
  if {$gated || ![dict exists $leaves $clock]} {
    lappend stray "[$inst getName] on [expr {$gated ? "a gated branch of " : ""}]$clock"
  } else {
    dict lappend leaves $clock $inst
  }
}
set pix_count [llength [dict get $leaves clk_pix]]
set fab_count [llength [dict get $leaves clk_fab]]
result [expr {![llength $stray] && $pix_count > 0 && $fab_count > 0}] spare_clocks \
  "[llength $spare_flops] spare flops, $pix_count on clk_pix leaves, $fab_count on clk_fab leaves, [llength $stray] elsewhere" $stray

# Fabric spares by ahb_regs
# The fabric side of ahb_regs is its clk_fab flops; a spare flop counts when it lies within one grid
# pitch (110 um) of their bounding box.
set fabric {}
foreach inst [$block getInsts] {
  if {[string match u_ahb_regs.* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lassign [clock_source $inst] clock gated
    if {$clock eq "clk_fab"} {
      lappend fabric $inst
    }
  }
}
if {![llength $fabric]} {
  result 0 spare_fabric "no clk_fab flop of u_ahb_regs found"
} else {
  set xs {}
  set ys {}
  foreach inst $fabric {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
  set near_fabric 0
  set farthest 0.0
  foreach inst [dict get $leaves clk_fab] {
    lassign [center $inst] x y
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= 110 * $dbu} {
      incr near_fabric
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  result [expr {$near_fabric >= 6}] spare_fabric [format "%d clk_fab spare flops within 110 um of ahb_regs' %d fabric flops (%.0f,%.0f to %.0f,%.0f um), at least 6; the farthest of them %.1f um out" \
    $near_fabric [llength $fabric] [um $x0] [um $y0] [um $x1] [um $y1] [um $farthest]]
}

# Scan chains
# Each chain is traced from scan_in through SCD pins, and through any buffers and hold delay cells, to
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
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chained {}
set chain_problems {}
set flop_count 0
foreach inst [$block getInsts] {
  incr flop_count [[$inst getMaster] isSequential]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= $flop_count} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      set reached [expr {$target eq "scan_out\[$chain\]"}]
      break
    }
    dict set chained $target $chain
    incr length
    set net [[$target findITerm Q] getNet]
  }
  if {!$reached} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
}
set outside {}
foreach inst $spare_flops {
  if {![dict exists $chained $inst]} {
    lappend outside [$inst getName]
  }
}
result [expr {![llength $outside] && ![llength $chain_problems]}] spare_scan \
  "[expr {[llength $spare_flops] - [llength $outside]}] of [llength $spare_flops] spare flops in the eight chains" \
  [concat $chain_problems $outside]

# Groups by the offset register
# The register is u_merge_funnel.fill, measured from the centroid of its flops.
set offset_flops {}
foreach inst [$block getInsts] {
  if {[string first "u_merge_funnel.fill\[" [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
    lappend offset_flops $inst
  }
}
if {![llength $offset_flops]} {
  result 0 spare_offset "no flop of u_merge_funnel.fill found"
} else {
  set sx 0
  set sy 0
  foreach inst $offset_flops {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $offset_flops]}]
  set cy [expr {$sy / [llength $offset_flops]}]
  set distances {}
  dict for {group spot} $spots {
    lappend distances [expr {hypot([lindex $spot 0] - $cx, [lindex $spot 1] - $cy)}]
  }
  set distances [lsort -real $distances]
  set near_offset 0
  foreach distance $distances {
    if {$distance <= 110 * $dbu} {
      incr near_offset
    }
  }
  set fifth [lindex $distances [expr {min(4, [llength $distances] - 1)}]]
  result [expr {$near_offset >= 5}] spare_offset [format "%d groups within 110 um of the offset register's %d flops at %.0f,%.0f um, at least 5; the fifth nearest at %.1f um" \
    $near_offset [llength $offset_flops] [um $cx] [um $cy] [um $fifth]]
}

puts "SPARES $passed passed, $failed failed"
if {$failed} {
  exit 1
}
