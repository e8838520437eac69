# Clock trees of revision C: revision A's trees with clk_pix buffers sized to their loads, the SRAM clock branch,
# and timing repair with propagated clocks

set build $::env(BUILD_DIR)
set design_source $build/3_place.odb
source flow/setup.tcl
set flow_scan_free 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]

# Clock wires as they will route
# Placement estimates take a net's Steiner length. On run a07's clock nets, the global route came out
# 21% longer than that at the median and 45% at the 90th percentile, and the extracted wire 15% and
# 46%, so clock wires are estimated 25% longer and more resistive than the platform's figures.
set route_factor 1.25
set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
regexp {set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} [read $handle] -> clock_resistance clock_capacitance
close $handle
set_wire_rc -clock -resistance [expr {$clock_resistance * $route_factor}] \
  -capacitance [expr {$clock_capacitance * $route_factor}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest point on a row, so that no clock buffer lands on an SRAM, its halo, a cut gap or the notch
proc nearest_row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - [um 10])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px [$box yMin]]
    }
  }
  return [lrange $best 1 end]
}

proc add_buffer {name master x y input loads {type CLOCK}} {
  set block [ord::get_db_block]
  lassign [nearest_row_point $x $y] x y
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

# Repeaters along a path of points {x y ...}, evenly spaced and at most a step apart, up to the path's
# end, where the caller puts the next buffer
proc add_chain {name input points step} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set i 1} {$i < $count} {incr i} {
    set left [expr {$length * $i / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $span || $x1 eq [lindex $points end-1] && $y1 eq [lindex $points end]} {
        set fraction [expr {$span > 0 ? min(1.0, $left / $span) : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set left [expr {$left - $span}]
    }
    set net [add_buffer ${name}_$i sg13g2_buf_16 $x $y $net {}]
  }
  return $net
}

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

# Strips, bands and the east corridor
# Metal2 and Metal4, the only upright signal layers, are blocked over the SRAMs, so a clock net with
# pins on both sides of a strip detours round it. In run a07 such nets came out up to 15 times their
# estimate. The register tree is therefore built region by region: each band between strips, and the
# area east of the strips. Trunks reach the regions through the corridor east of the strips' ends.
set spans {}
set strip_end 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [$box yMin] [$box yMax]]
  set strip_end [expr {max($strip_end, [$box xMax])}]
}
set core [$block getCoreArea]
set strips {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span y0 y1
  if {[llength $strips] && $y0 <= [lindex $strips end 1]} {
    lset strips end 1 [expr {max($y1, [lindex $strips end 1])}]
  } else {
    lappend strips [list $y0 $y1]
  }
}
set bands {}
set floor [$core yMin]
foreach strip $strips {
  lassign $strip y0 y1
  if {$y0 > $floor} {
    lappend bands [list $floor $y0]
  }
  set floor $y1
}
if {[$core yMax] > $floor} {
  lappend bands [list $floor [$core yMax]]
}
set corridor_x [expr {$strip_end + [um 20]}]

# Rows that run well past the corridor lie below the notch; above them the corridor is all that is east
# of the strips.
set east_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $corridor_x + [um 200]} {
    set east_top [expr {max($east_top, [$box yMax])}]
  }
}
puts [format "cts: %d strips, %d bands, corridor at x %.1f um, east region below y %.1f um" \
  [llength $strips] [llength $bands] [microns $corridor_x] [microns $east_top]]

proc region_of {x y} {
  global bands strip_end east_top
  if {$x > $strip_end && $y < $east_top} {
    return east
  }
  set best ""
  set index 0
  foreach band $bands {
    lassign $band y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : $y > $y1 ? $y - $y1 : 0}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance band$index]
    }
    incr index
  }
  return [lindex $best 1]
}

# Port buffer of clk_pix
# The tree builder leaves the wire from the port to its first buffer unbuffered. In run a07 that was
# 1,056 um with 0.42 ns of slew, so clk_pix drives one buffer beside its port, which feeds the trunks
# of its regions and of the SRAM branch. clk_fab goes straight to the first buffer of its trunk.
foreach clock {clk_pix clk_fab} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set port_x($clock) [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y($clock) [expr {([$box yMin] + [$box yMax]) / 2}]
  set root_net($clock) [$port getNet]
}
set loads {}
foreach iterm [$root_net(clk_pix) getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
}
set root_net(clk_pix) [add_buffer clk_pix_port_buffer sg13g2_buf_16 $port_x(clk_pix) $port_y(clk_pix) \
  $root_net(clk_pix) $loads]

# Clock gates at their registers
# The tree builder moves each clock gate to the centre of its registers' box before it builds the gate's
# tree. A gate's region must be taken there, not where placement left it beside its enable logic. In
# run a25 the twelve entry gates of lane 0's prefetch unit were placed in the north-west arm, joined the
# tree of the band between lanes 0 and 1, and were then moved about 350 um to their registers below
# the notch, so their clock crossed the east crossing and those registers arrived up to 0.6 ns after the
# mean at the slow corner. Each gate now stands at its registers' centre before the regions are formed.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [nearest_row_point [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

# Register regions
# clk_fab stays in the corner of the AHB-Lite slave and is one region.
set region_sinks {}
foreach clock {clk_pix clk_fab} {
  foreach iterm [$root_net($clock) getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    dict lappend region_sinks [list $clock [expr {$clock eq "clk_fab" ? "fabric" : [region_of $x $y]}]] $iterm
  }
}

set region_nets {}
dict for {key sinks} $region_sinks {
  lassign $key clock region
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$region eq "fabric"} {
    set path [list $port_x($clock) $port_y($clock) $x $port_y($clock) $x $y]
  } elseif {$region eq "east"} {
    set path [list $port_x($clock) $port_y($clock) $port_x($clock) $y $x $y]
  } else {
    set path [list $port_x($clock) $port_y($clock) $corridor_x $port_y($clock) $corridor_x $y $x $y]
  }
  set trunk [add_chain ${clock}_${region}_trunk $root_net($clock) $path [um 250]]
  set region_net [add_buffer ${clock}_${region}_root sg13g2_buf_16 $x $y $trunk $sinks]
  lappend region_nets [$region_net getName]
  puts [format "cts: %s region %s, %d sinks from %.1f,%.1f to %.1f,%.1f um" $clock $region [llength $sinks] \
    [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]] \
    [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]]]
}

# Gated clocks
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    lappend gated_nets [$output getName]
  }
}
detailed_placement

# Register trees
# The tree builder works on each region's net and on the output of each clock gate, which it would
# leave without a tree unless named. The kit's Liberty allows a fanout of 8 on every net, clock nets
# included, so leaf clusters hold at most 8 sinks. We build without non-default rules, because
# repair_timing on a tree with them stops with ODB-0445, and without dummy loads, for which the tree
# builder finds no physical cell on this kit (CTS-0118). Repeaters stand 200 um apart, not 100 um as
# in revision A: with sized buffers, each repeater level costs more delay than it saves in slew, and
# the tree with 100 um came out 0.07 ns later at the slow corner.
clock_tree_synthesis -clk_nets [join [concat $region_nets $gated_nets]] \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -repair_clock_nets -dont_use_dummy_load -balance_levels

# Clock nets of a port, from the port through buffers and clock gates
proc clock_nets {port} {
  set nets {}
  set waiting [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]
          || [string match sg13g2_*lgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc worst_slew {iterms corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach iterm $iterms {
    set vertex [lindex [[sta_pin $iterm] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 5])}]
    }
  }
  return $worst
}

# Loads in groups of neighbours: {count} groups along the longer side of their box
proc split_loads {loads count} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [pin_center $iterm] $axis] $iterm}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  set groups {}
  for {set i 0} {$i < [llength $ordered]} {incr i $size} {
    lappend groups [lrange $ordered $i [expr {$i + $size - 1}]]
  }
  return $groups
}

# Clock-net repair
# Every pin of the trees must stay under 150 ps at the slow corner once routed. Each clock gate
# drives one small buffer beside it, since its own output reached 159 ps on a single sg13g2_buf_16
# input in run a08's extraction. A net over the target on estimated wires gets one more level of
# buffers: a net with more than 8 loads is split into groups of 8 neighbours, and any other net into
# two halves along the longer side of its loads' box, each half behind a buffer at its centre, or
# halfway to it for a lone far load.
proc repair_clock_nets_slew {target passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set repaired 0
    foreach port {clk_pix clk_fab} {
      foreach net [clock_nets $port] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
          }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set gate [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]
        set small [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq "sg13g2_buf_4"}]
        if {$gate ? $small : [llength $loads] <= 8 && [worst_slew $loads slow] <= $target} continue
        set name [$net getName]
        lassign [pin_center $driver] driver_x driver_y
        if {$gate} {
          set groups [list $loads]
          set master sg13g2_buf_4
        } elseif {[llength $loads] > 8} {
          set groups [split_loads $loads [expr {([llength $loads] + 7) / 8}]]
          set master sg13g2_buf_16
        } else {
          set groups [split_loads $loads 2]
          set master sg13g2_buf_16
        }
        foreach group $groups {
          set xs {}
          set ys {}
          foreach iterm $group {
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
          }
          if {$master eq "sg13g2_buf_4"} {
            set x $driver_x
            set y $driver_y
          } elseif {[llength $group] == 1} {
            set x [expr {($driver_x + [lindex $xs 0]) / 2}]
            set y [expr {($driver_y + [lindex $ys 0]) / 2}]
          } else {
            set x [mean $xs]
            set y [mean $ys]
          }
          lassign [nearest_row_point $x $y] x y
          insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins [lmap iterm $group {sta_pin $iterm}] \
            -location [list [microns $x] [microns $y]] -buffer_name ${name}_repair -net_name ${name}_repair_net
        }
        incr repaired
      }
    }
    puts "cts: clock-net repair pass $pass, $repaired nets over [format %.3f $target] ns or 8 loads"
    if {!$repaired} break
    detailed_placement
  }
}

# Gated trees with as few levels as the fanout limit allows
# The tree builder gives each clock gate an H-tree of its own, with a level for every halving of its
# registers' box, and hangs the gate high in its region's tree for that tree's delay. On run c03's tree
# a prefetch entry's gate, whose 32 registers span about 500 by 140 um, drove four buffer levels, and a
# lane's shift gate five, and those registers arrived up to 0.23 ns after their region's free-running
# ones. Each clk_pix gate's tree is built again here: its registers in groups of at most 8 neighbours,
# by halving their box along its longer side, a sg13g2_buf_16 at each group's centre, the same for
# those buffers until one is left, which the gate drives. The net repair and the sizing below then
# treat these buffers as the builder's. The gates keep the height that the builder gave them, so their
# branches now come early rather than late, and the gate balance puts their delay behind them, where it
# switches only when the gate opens. Record c02 compares this with the builder's gated trees on one
# placement (trials F1 and F3).
proc halves {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  return [concat {*}[lmap group [split_loads $loads 2] {halves $group $size}]]
}

proc load_center {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

set pix_nets {}
foreach net [clock_nets clk_pix] {
  dict set pix_nets [$net getName] 1
}
set rebuilt 0
set removed_buffers 0
set added_buffers 0
set pix_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
      && [dict exists $pix_nets [[[$inst findITerm CLK] getNet] getName]]} {
    lappend pix_gates $inst
  }
}
foreach inst $pix_gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue
  # Registers behind the gate, and the buffers between
  set sinks {}
  set buffers {}
  set waiting [list $gate_net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_antenna* [[$load getMaster] getName]]} continue
      if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
        lappend buffers $load
        lappend waiting [[$load findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set level 0
  set loads $sinks
  set name [$inst getName]
  while {1} {
    incr level
    set groups [halves $loads 8]
    set next {}
    set index 0
    foreach group $groups {
      lassign [load_center $group] x y
      set net [add_buffer ${name}_tree${level}_[incr index] sg13g2_buf_16 $x $y $gate_net $group]
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set input [[$driver getInst] findITerm A]
      lappend next $input
      incr added_buffers
    }
    if {[llength $next] == 1} break
    foreach iterm $next {
      $iterm disconnect
    }
    set loads $next
  }
  incr rebuilt
}
puts "cts: $rebuilt clk_pix gated trees built again, $removed_buffers buffers removed, $added_buffers placed"
detailed_placement

repair_clock_nets_slew 0.13 6

# Buffer sizing
# The tree builder and the net repair put sg13g2_buf_16 everywhere, which cost revision A about 31 uW
# a free-running buffer on the workload against 6.5 uW for a buf_4 (run c01). Every clk_pix buffer
# below the regions' roots starts at buf_2 and grows one size a pass while any of its loads is over
# the slew target at the slow corner. A buffer whose own input is over its target waits for its
# driver to grow first. Trunks, roots, the port buffer and the SRAM branch keep their buf_16. Leaves
# are held to 0.12 ns, and buffers that drive buffers to 0.08 ns: with every level at 0.14 ns,
# clk_pix arrived 0.55 ns later than in revision A at this stage, because each of the tree's upper
# levels took about 0.19 ns on a buf_2 against 0.13 ns on a buf_16. Buffers behind clock gates are
# held to the same targets: tighter ones there (0.10 and 0.05 ns) made 250 more buffers buf_16 and
# still left gated branches late.
proc clock_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sizable_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
    && ![regexp {(_port_buffer|_trunk_\d+|_root)$|^sram_clock_} [$inst getName]]}]
}

set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_target 0.12
set inner_target 0.08

set sizable {}
foreach net [clock_nets clk_pix] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [sizable_buffer [$iterm getInst]]} {
      lappend sizable [$iterm getInst]
    }
  }
}
foreach inst $sizable {
  replace_cell [$inst getName] [lindex $clock_buffer_sizes 0]
}
for {set pass 1} {$pass <= 16} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set grown 0
  set waiting 0
  foreach inst $sizable {
    set master [[$inst getMaster] getName]
    set size [lsearch $clock_buffer_sizes $master]
    if {$size == [llength $clock_buffer_sizes] - 1} continue
    set loads [clock_tree_loads [[$inst findITerm X] getNet]]
    set inner [llength [lsearch -all -inline [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] sg13g2_buf_*]]
    set target [expr {$inner ? $inner_target : $leaf_target}]
    if {[worst_slew $loads slow] <= $target} continue
    set input [$inst findITerm A]
    if {[worst_slew [list $input] slow] > $inner_target} {
      set driver ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [sizable_buffer $driver] && [[$driver getMaster] getName] ne [lindex $clock_buffer_sizes end]} {
        incr waiting
        continue
      }
    }
    replace_cell [$inst getName] [lindex $clock_buffer_sizes [expr {$size + 1}]]
    incr grown
  }
  puts "cts: sizing pass $pass, $grown clk_pix buffers grown, $waiting waiting for their drivers"
  if {!$grown && !$waiting} break
}
set sized {}
foreach inst $sizable {
  dict incr sized [[$inst getMaster] getName]
}
puts "cts: [llength $sizable] clk_pix buffers sized: [join [lmap {master count} [lsort -stride 2 $sized] {string cat $count " " $master}] {, }]"
detailed_placement

# Clock nets across a strip
# A clock net with pins on both sides of a strip detours round it, and no buffering here shortens
# that wire, so each such net is named. On run a07's placement they were the clock gates of lane 1's
# encoder, whose registers stood on both sides of the lane's strip.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set crossing 0
foreach port {clk_pix clk_fab} {
  foreach net [clock_nets $port] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::max {*}$ys]] x0 y0 x1 y1
    foreach box $sram_boxes {
      if {min($x1, [$box xMax]) - max($x0, [$box xMin]) > [um 50] && min($y1, [$box yMax]) - max($y0, [$box yMin]) > [um 50]} {
        puts [format "cts: clock net %s spans %.0f x %.0f um across an SRAM" [$net getName] [microns [expr {$x1 - $x0}]] \
          [microns [expr {$y1 - $y0}]]]
        incr crossing
        break
      }
    }
  }
}
puts "cts: $crossing clock nets across an SRAM strip"

# A region root that drives register clock pins only has no tree below it, so it is a branch of its
# own. In run a11 the spare grid put one spare flop in the corridor north of the strips, which became
# a region of one sink, was left out of the balance, and was clocked 1.4 ns before the mean.
proc leaf_root {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

# Mean register arrival at the slow corner behind each branch of a clock: the instances that the
# regions' roots drive, or the clock gates
proc branch_means {clock level} {
  global region_nets
  set ::clock_tree_built 1
  set roots {}
  foreach name $region_nets {
    if {[string match ${clock}_* $name]} {
      dict set roots [regsub {_net$} $name {}] 1
    }
  }
  lassign [::clock_arrival::measure $clock] clock pins means
  set times {}
  dict for {pin corners} $pins {
    set branch ""
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[dict exists $roots [$driver getName]]} {
        if {$level eq "region"} {
          set branch $driver
        }
        if {$level eq "root" && $branch eq "" && [leaf_root $driver]} {
          set branch $driver
        }
        break
      }
      set gate [string match sg13g2_*lgcp_* [[$driver getMaster] getName]]
      if {$level eq "gate" && $gate} {
        set branch $driver
        break
      }
      if {$level eq "root" && ![regexp {_delay\d+$} [$driver getName]]} {
        set branch $driver
      }
      set net [[$driver findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
    }
    if {$branch ne "" && ($level eq "gate" || $driver ne "")} {
      dict lappend times [$branch getName] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return [dict map {branch values} $times {mean $values}]
}

# Delay buffers ahead of a buffer's input, one chain beside it
proc add_delay {inst count master} {
  set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [[$inst findITerm $input] getNet]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/$input] \
      -location [list [microns $x] [microns $y]] -buffer_name [$inst getName]_delay -net_name [$inst getName]_delay_net
  }
}

# Delay buffers behind a clock gate, ahead of its whole tree, where they switch only on the cycles that
# the gate passes
proc add_gated_delay {inst count master} {
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [clock_tree_loads $net] {sta_pin $iterm}]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name [$inst getName]_gated_delay \
      -net_name [$inst getName]_gated_delay_net
  }
}

# Branch balance
# The regions lie at different distances from the port and their trees differ in depth. Below each
# region's root the tree builder keeps the clock gates' tree apart from the registers' tree, and
# each gate's own tree has a depth of its own. Each region first gets one delay on its trunk, ahead
# of its root, for the mean of all its registers. Its branches below the root then get what they
# still lack, and each gate gets its own behind it, where the delay switches only on the cycles that
# the gate passes. Every clk_pix branch ends within 40 ps of the latest region's mean at the slow
# corner, so that port registers at either end of the die stay near the mean of all registers. clk_fab
# is one region, and its branches below the root are balanced to the latest of them, as in revision A:
# on run c03, balanced to its mean, its earliest register came 0.11 ns before revision A's at slow, and
# to the latest its spread fell from 0.173 to 0.035 ns (record c02, trial g2). A first buffer measures
# each branch's step, so that later passes stop short of the target rather than pass it.
foreach clock {clk_pix clk_fab} {
  foreach level {region root gate} {
    set step {}
    set pending {}
    for {set pass 1} {$pass <= 5} {incr pass} {
      estimate_parasitics -placement
      set means [branch_means $clock $level]
      if {$level eq "region" && $pass == 1} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
      }
      if {$level eq "root" && $pass == 1 && $clock eq "clk_fab"} {
        set latest [tcl::mathfunc::max $latest {*}[dict values $means]]
      }
      if {$pass == 1} {
        set late [llength [lmap mean [dict values $means] {expr {$mean > $latest + 0.04 ? 1 : [continue]}}]]
        puts [format "cts: %s %s branches, %d of %d more than 40 ps after %.3f ns" $clock $level $late [dict size $means] $latest]
      }
      dict for {branch before_count} $pending {
        lassign $before_count before count
        dict set step $branch [expr {max(0.02, ([dict get $means $branch] - $before) / $count)}]
      }
      set pending {}
      dict for {branch mean} $means {
        set late [expr {$latest - $mean}]
        if {$late < 0.04} continue
        set count [expr {[dict exists $step $branch] ? max(1, int($late / [dict get $step $branch])) : 1}]
        if {$level eq "gate"} {
          add_gated_delay [$block findInst $branch] $count sg13g2_buf_2
        } else {
          add_delay [$block findInst $branch] $count sg13g2_buf_4
        }
        dict set pending $branch [list $mean $count]
      }
      puts [format "cts: %s %s branches, pass %d: %d of %d more than 40 ps before %.3f ns" $clock $level $pass \
        [dict size $pending] [dict size $means] $latest]
      if {![dict size $pending]} break
      detailed_placement
    }
  }
}

# Insertion delay
# The module chip delivers each clock early by the block's insertion delay, so revision C keeps
# revision A's within 0.1 ns at every corner. Revision A's mean register arrival on these estimates at
# the end of its clock-tree stage was 2.393 ns for clk_pix and 1.156 ns for clk_fab at the slow corner
# (trial t26a: A's tree with its clock gates at their registers, on run a25's placement). The figures
# of run a17 (2.420 and 1.245 ns) no longer held: in run a25, A's clk_fab came to 1.160 ns at this
# stage, and C's, padded to 1.245 from 1.157, reached its hand-off 0.137 ns later than A's. Delay goes
# in between the port and its first buffer, which moves the registers and the SRAM branch alike, to the
# nearest step of that target.
set arrival_target [dict create clk_pix 2.393 clk_fab 1.156]
foreach clock {clk_pix clk_fab} {
  set first ""
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set first [$iterm getInst]
    }
  }
  set step 0.1
  for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    if {[info exists count]} {
      set step [expr {max(0.02, ($mean - $before) / $count)}]
    }
    puts [format "cts: %s insertion delay %.3f ns at the slow corner, pass %d" $clock $mean $pass]
    set count [expr {int(([dict get $arrival_target $clock] - $mean) / $step + 0.5)}]
    if {$count < 1} break
    set before $mean
    add_delay $first $count sg13g2_buf_4
    detailed_placement
  }
  unset -nocomplain count
}

# SRAM clock branch
# Each lane pair's SRAMs face one band with their clock pins, in a column of line-buffer pins and a
# column of FIFO pins. The branch leaves the port buffer, runs up the corridor and along the middle of
# that band, and ends in one buffer per column, which reaches the column's four clock pins across the
# band. No wire of it crosses a strip. Run a07's branch crossed lane 2's strip, routed at four times its
# estimate and lost 0.5 ns of the SRAM clock advance there.
set channels {}
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] x y
  dict lappend channels [region_of $x $y] $iterm
}
set sram_entries {}
dict for {band pins} $channels {
  lassign [lindex $bands [string range $band 4 end]] y0 y1
  set y [expr {($y0 + $y1) / 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $pins {list [lindex [pin_center $iterm] 0] $iterm}]]
  set columns {}
  set last ""
  foreach item $keyed {
    lassign $item x iterm
    if {$last eq "" || $x - $last > [um 100]} {
      lappend columns {}
    }
    lset columns end [concat [lindex $columns end] [list $iterm]]
    set last $x
  }
  set column_xs [lmap column $columns {mean [lmap iterm $column {lindex [pin_center $iterm] 0}]}]
  set x [mean $column_xs]
  set path [list $port_x(clk_pix) $port_y(clk_pix) $corridor_x $port_y(clk_pix) $corridor_x $y $x $y]
  set trunk [add_chain sram_clock_${band}_trunk $root_net(clk_pix) $path [um 250]]
  set channel_net [add_buffer sram_clock_$band sg13g2_buf_16 $x $y $trunk {}]
  set column_index 0
  foreach column $columns column_x $column_xs {
    add_buffer sram_clock_${band}_column[incr column_index] sg13g2_buf_16 $column_x $y $channel_net $column
  }
  set entry [$block findInst sram_clock_${band}_trunk_1]
  if {$entry eq "NULL"} {
    set entry [$block findInst sram_clock_$band]
  }
  dict set sram_entries $band [list $entry $pins]
  puts [format "cts: SRAM branch to %s, %d clock pins in %d columns, along y %.1f um" $band [llength $pins] \
    [llength $columns] [microns $y]]
}
detailed_placement
estimate_parasitics -placement

# Constraints on the built tree
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SRAM clock advance
# The SRAMs need up to 1.0 ns of hold on data and 0.85 ns on address at the slow corner, so they
# are clocked about 0.7 ns ahead of the flops that feed them. Each pair's branch is built fast, and
# delay goes in at its start until its SRAMs lead the flops' mean by 0.60 to 0.70 ns at the slow
# corner on estimated wires. A global route of this tree read 0.03 to 0.07 ns more than that on the
# placements of runs a07 and a08, and on run a08's routed database the global route's advance came
# within 2 ps of the extracted one, so the routed figure lands near 0.7 ns.
proc sram_arrivals {corner {iterms {}}} {
  global sram_clock_pins
  if {![llength $iterms]} {
    set iterms $sram_clock_pins
  }
  set arrivals {}
  foreach iterm $iterms {
    set times [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
    lappend arrivals [sta::time_sta_ui [dict get $times clk_pix $corner]]
  }
  return $arrivals
}

# The 160 MHz grade sets its own advance (SRAM_ADVANCE_NS), since its SRAM read paths have 0.9 ns less time.
set target_advance [expr {[info exists ::env(SRAM_ADVANCE_NS)] ? $::env(SRAM_ADVANCE_NS) : 0.65}]
set delay_steps 0
set step {}
set pending {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set flops [mean_clock_arrival clk_pix slow]
  set advances {}
  dict for {band entry} $sram_entries {
    dict set advances $band [expr {$flops - [mean [sram_arrivals slow [lindex $entry 1]]]}]
  }
  dict for {band before_count} $pending {
    lassign $before_count before count
    dict set step $band [expr {max(0.02, ($before - [dict get $advances $band]) / $count)}]
  }
  set pending {}
  dict for {band advance} $advances {
    puts [format "cts: SRAM clock advance of %s %.3f ns at the slow corner" $band $advance]
    if {$advance <= $target_advance + 0.05} continue
    set count [expr {[dict exists $step $band] ? max(1, int(($advance - $target_advance + 0.03) / [dict get $step $band])) : 1}]
    add_delay [lindex [dict get $sram_entries $band] 0] $count sg13g2_buf_2
    incr delay_steps $count
    dict set pending $band [list $advance $count]
  }
  if {![dict size $pending]} break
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
reserve_offset_slack $offset_pins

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
release_offset_slack $offset_pins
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
set masters {}
foreach port {clk_pix clk_fab} {
  foreach net [clock_nets $port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict incr masters [[[$iterm getInst] getMaster] getName]
      }
    }
  }
}
puts $summary "clock tree cells: [join [lmap {master count} [lsort -stride 2 $masters] {string cat $count " " $master}] {, }]"

# Port registers at the slow corner
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
lassign [::clock_arrival::measure clk_pix] clock pins means
set flops [sta::time_sta_ui [dict get $means slow]]
set farthest {0 none}
set count 0
dict for {pin corners} $pins {
  set name [get_full_name [$pin instance]]
  if {![dict exists $port_cells $name]} continue
  incr count
  set offset [expr {abs([sta::time_sta_ui [dict get $corners slow]] - $flops)}]
  if {$offset > [lindex $farthest 0]} {
    set farthest [list $offset $name]
  }
}
puts $summary [format "clk_pix port registers slow: %d, farthest %.3f ns from the mean (%s)" $count {*}$farthest]

# Tree slews on estimated wires
foreach corner {slow typ} {
  set pins {}
  foreach port {clk_pix clk_fab} {
    foreach net [clock_nets $port] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend pins $iterm
        }
      }
    }
  }
  set over [llength [lmap iterm $pins {expr {[worst_slew [list $iterm] $corner] > 0.15 ? 1 : [continue]}}]]
  puts $summary [format "clock tree pins %s: %d, worst slew %.3f ns, %d over 0.150 ns" $corner [llength $pins] \
    [worst_slew $pins $corner] $over]
}

# SRAM input hold by pin class
foreach {class pattern} {address *_ADDR* data *_DIN* "write enable" *_WEN "read enable" *_REN "chip enable" *_MEN} {
  set pins {}
  foreach inst [get_cells *u_macro] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "name =~ $pattern"] {
      if {![string match *BIST* [get_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  set line [format "SRAM %s inputs, %d pins, hold slack" $class [llength $pins]]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -to $pins] 0]
    append line [format " %s %.3f ns" $corner [sta::time_sta_ui [$path slack]]]
  }
  puts $summary $line
}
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
