# Clock trees of the final layout, and the three items that we judge on them

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# A session in mode shift only reads clock-network slews for the func session's clock_path_slew item.
set mode [setting CLOCK_MODE func]
set design_source $::env(FINAL_DB)
source flow/setup.tcl
set_thread_count 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast typ}
set clocks {clk_pix clk_fab}
set report [setting REPORT build/checks/clock/clock_report.txt]
set spef_prefix [setting SPEF_PREFIX build/checks/clock/final]
set sdc_files [dict create func [setting FUNC_SDC constraints/func.sdc] shift [setting SHIFT_SDC constraints/shift.sdc]]
set problems {}

# Extraction
# The platform's pattern rules are nominal. The slow and fast corners take the wire capacitance 12%
# above and below them. Each adjust_rc scales the extracted values, not the last scaled ones.
if {$mode eq "func"} {
  file mkdir [file dirname $spef_prefix]
  foreach corner $corners {
    file delete ${spef_prefix}_$corner.spef
  }
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
      adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
      write_spef ${spef_prefix}_$corner.spef
    }
  } error]} {
    lappend problems "extraction failed: $error"
  }
}
foreach corner $corners {
  if {[catch {read_spef -corner $corner ${spef_prefix}_$corner.spef} read] || $read != 1} {
    lappend problems "no parasitics at $corner: $read"
  }
}

# Constraints of the built tree
set ::clock_tree_built 1
set sdc [dict get $sdc_files $mode]
if {[catch {read_sdc $sdc} error]} {
  lappend problems "$sdc not read: $error"
}
foreach name $clocks {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    lappend problems "$sdc defines no clock $name"
  } elseif {![$clock is_propagated]} {
    lappend problems "$name is not propagated after $sdc"
  }
}
set held [expr {$mode eq "func" ? 0 : 1}]
foreach port {scan_mode scan_en} {
  set value [sta::pin_case_logic_value [sta::find_pin $port]]
  if {$value ne $held} {
    lappend problems "$port is $value by case analysis in $sdc, not $held"
  }
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc result {ok item detail {findings {}}} {
  global passed failed verdicts
  set line [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  foreach finding [lrange $findings 0 9] {
    append line "\n       $finding"
  }
  puts $line
  lappend verdicts $line
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

set passed 0
set failed 0
set verdicts {}
if {[llength $problems]} {
  if {$mode ne "func"} {
    puts "slews $mode unmeasured: [join $problems {; }]"
    exit 1
  }
  foreach item {sram_advance fab_region clock_path_slew} {
    result 0 $item "not measured"
  }
  result 0 measurements "the timing session did not start" $problems
  puts "CLOCKS $passed passed, $failed failed"
  exit 1
}

# Clock networks
# Each clock net is followed through buffers, inverters, delay cells and clock gates down to the
# clock pins of registers and SRAMs. Antenna diodes on a clock net are no part of the tree.
proc trace_tree {port} {
  set block [ord::get_db_block]
  set cells {}
  set pins {}
  set sinks {}
  set strays {}
  set waiting [list [[$block findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [expr {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {$gate || [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend cells $inst
        lappend pins $iterm
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins $output
            lappend waiting [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
        lappend pins $iterm
        lappend sinks $iterm
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $cells $pins $sinks $strays]
}

set trees {}
foreach name $clocks {
  lassign [trace_tree $name] cells pins sinks strays
  set pin_names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  dict set trees $name [dict create cells $cells sinks $sinks strays $strays pins $pin_names]
  if {[llength $strays]} {
    lappend problems "$name also reaches [llength $strays] pins that are neither tree nor sink, such as [lindex $strays 0]"
  }
}

# Clock-network slew: {corner {worst pin over}}
proc network_slews {pins limit} {
  global problems
  # The slews are read from the timing graph, so it is brought up to date first
  sta::worst_slack_cmd max
  set found {}
  foreach corner {slow fast typ} {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend problems "the timer has no pin $name"
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew 0.0
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scene max 0 5]
        if {![string is double -strict $value]} {
          lappend problems "slew at $name, $corner: '$value'"
          continue
        }
        set slew [expr {max($slew, $value)}]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [sta::get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
    dict set found $corner [list $worst $worst_pin $over]
  }
  return $found
}

# Clock-path slew limits of an SDC: {clock limit}
# The rise and fall forms are read as a limit on both edges.
proc clock_path_limits {file clocks} {
  global problems
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set limits {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_max_transition\s(.*)$} $line -> arguments] || ![string match *-clock_path* $arguments]} continue
    regsub -all {(^|\s)-(clock_path|data_path|rise|fall)(?=\s|$)} $arguments " " rest
    if {![regexp {^\s*(\S+)\s+(.+?)\s*$} $rest -> value objects] || ![string is double -strict $value]} {
      lappend problems "$file: unparsed limit '[string trim $line]'"
      continue
    }
    if {[regexp {all_clocks|current_design} $objects]} {
      set named $clocks
    } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)} $objects -> patterns]} {
      set named {}
      foreach clock $clocks {
        foreach pattern $patterns {
          if {[string match $pattern $clock]} {
            lappend named $clock
            break
          }
        }
      }
    } else {
      lappend problems "$file: unparsed objects '[string trim $line]'"
      continue
    }
    foreach clock $named {
      dict set limits $clock [expr {[dict exists $limits $clock] ? min($value, [dict get $limits $clock]) : $value}]
    }
  }
  return $limits
}

# Shift mode session
if {$mode ne "func"} {
  set limits [clock_path_limits $sdc $clocks]
  set slews {}
  dict for {clock limit} $limits {
    dict set slews $clock [network_slews [dict get $trees $clock pins] $limit]
  }
  if {[llength $problems]} {
    puts "slews $mode unmeasured: [join $problems {; }]"
    exit 1
  }
  puts "slews $mode $slews"
  exit 0
}

proc spread {values} {
  return [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register insertion delay
# The timer's arrival at each register's active edge, midway between early and late, as the port
# budgets use it. SRAMs and clock gates are no registers here.
set arrivals {}
set register_times {}
set register_means {}
foreach name $clocks {
  lassign [::clock_arrival::measure $name] label pins means
  set traced 0
  foreach iterm [dict get $trees $name sinks] {
    incr traced [expr {![[[$iterm getInst] getMaster] isBlock]}]
  }
  if {$traced != [dict size $pins]} {
    lappend problems "the traced $name tree reaches $traced register clock pins, the timer [dict size $pins]"
  }
  if {![dict size $pins]} {
    lappend problems "$name reaches no register"
    continue
  }
  dict for {pin times} $pins {
    dict set arrivals $name [sta::get_full_name [$pin instance]] $times
    foreach corner $corners {
      if {[dict exists $times $corner]} {
        dict lappend register_times $name,$corner [ns [dict get $times $corner]]
      }
    }
  }
  foreach corner $corners {
    if {![dict exists $means $corner] || [llength [dict get $register_times $name,$corner]] != [dict size $pins]} {
      lappend problems "$name has no arrival at some registers at $corner"
      continue
    }
    dict set register_means $name $corner [ns [dict get $means $corner]]
  }
}

# SRAM clock pins
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lappend sram_pins [$inst getName]/A_CLK [$inst getName]/B_CLK
  }
}
if {[llength $sram_pins] != 16} {
  lappend problems "[llength $sram_pins] SRAM clock pins, expected 16"
}
set sram_times {}
foreach name $sram_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend problems "the timer has no pin $name"
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach corner $corners {
    if {[dict exists $times clk_pix $corner]} {
      dict lappend sram_times $corner [ns [dict get $times clk_pix $corner]]
    } else {
      lappend problems "no clk_pix arrival at $name at $corner"
    }
  }
}

# Registers on port paths
# Clock, reset and scan ports are left out. Only registers of each clock's own tree count, so antenna
# diodes and feedthroughs fall away.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![regexp {^(rst_|scan_)} $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
set port_registers {}
foreach cell $port_cells {
  set name [get_full_name $cell]
  foreach clock $clocks {
    if {[dict exists $arrivals $clock $name]} {
      dict set port_registers $clock $name 1
    }
  }
}
foreach clock $clocks {
  if {![dict exists $port_registers $clock]} {
    lappend problems "no register of $clock on a port path"
  }
}

# clk_fab tree against the fabric registers
set fabric_box {}
if {[dict exists $arrivals clk_fab]} {
  set xs {}
  set ys {}
  foreach name [dict keys [dict get $arrivals clk_fab]] {
    if {![string match u_ahb_regs.* $name]} continue
    set box [[sta::sta_to_db_inst [sta::find_instance $name]] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs]} {
    set fabric_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  } else {
    lappend problems "no clk_fab register in u_ahb_regs"
  }
}
set fabric_cells [dict get $trees clk_fab cells]
if {![llength $fabric_cells]} {
  lappend problems "the clk_fab tree has no cells"
}
set outside {}
set farthest 0.0
set farthest_cell ""
if {[llength $fabric_box]} {
  lassign $fabric_box x0 y0 x1 y1
  foreach inst $fabric_cells {
    set box [$inst getBBox]
    set dx [expr {max($x0 - [$box xMin], [$box xMax] - $x1, 0)}]
    set dy [expr {max($y0 - [$box yMin], [$box yMax] - $y1, 0)}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell [$inst getName]
    }
    if {$distance > 150} {
      lappend outside [format "%s (%s) %.1f um out" [$inst getName] [[$inst getMaster] getName] $distance]
    }
  }
}

# Clock-path slew limits and the slew in each limited mode
# Mode func is read in this session. Mode shift needs its own session, which reads the SPEF files
# written above.
set limits {}
foreach limited_mode {func shift} {
  if {[catch {dict set limits $limited_mode [clock_path_limits [dict get $sdc_files $limited_mode] $clocks]} error]} {
    lappend problems "[dict get $sdc_files $limited_mode] not read for its slew limits: $error"
    dict set limits $limited_mode {}
  }
}
set slews {}
foreach clock $clocks {
  set limit [expr {[dict exists $limits func $clock] ? [dict get $limits func $clock] : "Inf"}]
  dict set slews func $clock [network_slews [dict get $trees $clock pins] $limit]
}
if {[dict size [dict get $limits shift]]} {
  set shift_log [file rootname $report]_shift.log
  set ::env(CLOCK_MODE) shift
  catch {exec timeout 600 openroad -no_init -exit [info script] > $shift_log 2>@1}
  unset ::env(CLOCK_MODE)
  set handle [open $shift_log]
  set shift_output [read $handle]
  close $handle
  set parsed [regexp -line {^slews shift (.*)$} $shift_output -> found]
  foreach clock [dict keys [dict get $limits shift]] {
    foreach corner $corners {
      if {!$parsed || [catch {lassign [dict get $found $clock $corner] worst pin over}]
          || ![string is double -strict $worst] || ![string is integer -strict $over]} {
        set parsed 0
      }
    }
  }
  if {$parsed} {
    dict set slews shift $found
  } else {
    lappend problems "no slews from the shift session (see $shift_log)"
  }
}

# Report
set lines {}
lappend lines "Generated by scripts/clock_report.tcl from $design_source"
lappend lines "mode func ([dict get $sdc_files func]), clocks propagated, scan_mode and scan_en at 0"
lappend lines "parasitics from OpenRCX with IHP_rcx_patterns.rules, capacitance x1.12 slow, x0.88 fast, x1.00 typ"
lappend lines ""
lappend lines "Register clock pins, insertion delay (ns)"
lappend lines [format "%-8s %-5s %6s %7s %7s %7s %7s" clock corner pins mean min max skew]
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $register_times $clock,$corner]} continue
    set times [dict get $register_times $clock,$corner]
    lassign [spread $times] average low high
    lappend lines [format "%-8s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $times] $average $low $high \
      [expr {$high - $low}]]
  }
}
lappend lines ""
lappend lines "SRAM clock pins of clk_pix (ns). The advance is the register mean less the SRAM mean."
lappend lines [format "%-5s %4s %7s %7s %7s %9s %8s" corner pins mean min max registers advance]
set advances {}
foreach corner $corners {
  if {![dict exists $sram_times $corner] || ![dict exists $register_means clk_pix $corner]} continue
  set times [dict get $sram_times $corner]
  lassign [spread $times] average low high
  set registers [dict get $register_means clk_pix $corner]
  dict set advances $corner [expr {$registers - $average}]
  lappend lines [format "%-5s %4d %7.3f %7.3f %7.3f %9.3f %8.3f" $corner [llength $times] $average $low $high $registers \
    [dict get $advances $corner]]
}
lappend lines ""
lappend lines "Registers on port paths, clock arrival (ns). The offset is the largest distance from the mean of all registers."
lappend lines [format "%-8s %-5s %9s %7s %7s %7s %7s" clock corner registers mean min max offset]
foreach clock $clocks {
  if {![dict exists $port_registers $clock]} continue
  foreach corner $corners {
    if {![dict exists $register_means $clock $corner]} continue
    set times {}
    foreach name [dict keys [dict get $port_registers $clock]] {
      lappend times [ns [dict get $arrivals $clock $name $corner]]
    }
    lassign [spread $times] average low high
    set all [dict get $register_means $clock $corner]
    lappend lines [format "%-8s %-5s %9d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $times] $average $low $high \
      [expr {max($high - $all, $all - $low)}]]
  }
}
lappend lines ""
lappend lines "Clock tree cells"
foreach clock $clocks {
  set masters {}
  foreach inst [dict get $trees $clock cells] {
    dict incr masters [[$inst getMaster] getName]
  }
  set counts [lmap {master count} [lsort -stride 2 $masters] {string cat $count " " $master}]
  lappend lines [format "%-8s %5d cells: %s" $clock [llength [dict get $trees $clock cells]] [join $counts ", "]]
}
if {[llength $fabric_box]} {
  lappend lines [format "clk_fab registers of u_ahb_regs from %.1f,%.1f to %.1f,%.1f um" \
    {*}[lmap value $fabric_box {expr {$value / double($dbu)}}]]
  lappend lines [format "clk_fab tree cell farthest from them %s, %.1f um" $farthest_cell $farthest]
}
lappend lines ""
lappend lines "Clock-network slew, worst of rise and fall at every tree and clock pin (ns)"
lappend lines [format "%-5s %-8s %-5s %7s %7s %5s  %s" mode clock corner limit worst over pin]
dict for {slew_mode by_clock} $slews {
  dict for {clock by_corner} $by_clock {
    set limit [expr {[dict exists $limits $slew_mode $clock] ? [dict get $limits $slew_mode $clock] : "none"}]
    dict for {corner values} $by_corner {
      lassign $values worst pin over
      lappend lines [format "%-5s %-8s %-5s %7s %7.3f %5d  %s" $slew_mode $clock $corner $limit $worst $over $pin]
    }
  }
}

# sram_advance
# The SRAM inputs need up to 1.0 ns of hold at the slow corner. Design review R9 asks for an advance
# of about 0.7 ns, which covers that without delay cells, and we allow 0.2 ns either way. The grade and
# the wide derivative plan 0.8 ns (SRAM_ADVANCE_NS), and their window moves with it.
set planned_advance [expr {[info exists ::env(SRAM_ADVANCE_NS)] ? $::env(SRAM_ADVANCE_NS) : 0.7}]
set advance_low [expr {$planned_advance - 0.2}]
set advance_high [expr {$planned_advance + 0.2}]
if {[dict exists $advances slow] && [llength [dict get $sram_times slow]] == 16} {
  set advance [dict get $advances slow]
  result [expr {$advance >= $advance_low && $advance <= $advance_high}] sram_advance \
    [format "%.3f ns at slow (registers %.3f, SRAMs %.3f), between %.1f and %.1f" \
    $advance [dict get $register_means clk_pix slow] [mean [dict get $sram_times slow]] $advance_low $advance_high]
} else {
  result 0 sram_advance "not measured"
}

# fab_region
if {[llength $fabric_box] && [llength $fabric_cells]} {
  result [expr {![llength $outside]}] fab_region [format "%d clk_fab tree cells, farthest %.1f um from u_ahb_regs' clk_fab registers (%s), at most 150" \
    [llength $fabric_cells] $farthest $farthest_cell] $outside
} else {
  result 0 fab_region "not measured"
}

# clock_path_slew
set limited [expr {[dict size [dict get $limits func]] + [dict size [dict get $limits shift]]}]
if {!$limited} {
  result 1 clock_path_slew "no clock-path slew limit in the SDC"
} else {
  set misses {}
  set worst_line ""
  set worst_margin Inf
  dict for {slew_mode by_clock} $limits {
    dict for {clock limit} $by_clock {
      if {![dict exists $slews $slew_mode $clock]} {
        lappend misses "$slew_mode $clock not measured"
        continue
      }
      dict for {corner values} [dict get $slews $slew_mode $clock] {
        lassign $values worst pin over
        if {$over} {
          lappend misses [format "%s %s %s: %d pins over %s ns, worst %.3f ns at %s" $slew_mode $clock $corner $over $limit $worst $pin]
        }
        if {$limit - $worst < $worst_margin} {
          set worst_margin [expr {$limit - $worst}]
          set worst_line [format "worst %.3f ns at %s (%s, %s, %s), limit %s ns" $worst $pin $slew_mode $clock $corner $limit]
        }
      }
    }
  }
  result [expr {![llength $misses]}] clock_path_slew $worst_line $misses
}

# measurements
if {[llength $problems]} {
  result 0 measurements "[llength $problems] missing" $problems
} else {
  result 1 measurements [format "%d and %d register clock pins, 16 SRAM clock pins, %d and %d port registers, at %s" \
    [dict size [dict get $arrivals clk_pix]] [dict size [dict get $arrivals clk_fab]] \
    [dict size [dict get $port_registers clk_pix]] [dict size [dict get $port_registers clk_fab]] [join $corners ", "]]
}

lappend lines ""
lappend lines {*}$verdicts
lappend lines "CLOCKS $passed passed, $failed failed"
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "CLOCKS $passed passed, $failed failed"
if {$failed} {
  exit 1
}
