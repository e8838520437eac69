# Clock-tree power of a placed or clock-tree database at the typical corner, on the workload's activity

proc fail {message} {
  puts "TREE-POWER FAIL $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set activity_file [setting TREE_POWER_ACTIVITY ""]
set design_db [setting TREE_POWER_DB ""]
set spef_file [setting TREE_POWER_SPEF ""]
set out_dir [setting TREE_POWER_OUT build/tree_power]
foreach {variable path} [list TREE_POWER_ACTIVITY $activity_file TREE_POWER_DB $design_db TREE_POWER_SPEF $spef_file] {
  if {$variable eq "TREE_POWER_SPEF" && $path eq ""} continue
  if {$path eq ""} {
    fail "$variable is not set"
  }
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}
file mkdir $out_dir

# Workload activity
# The file is a list of settings {density duty} keyed by pin name, in which a pin is written
# instance.pin with the netlist's escapes removed. It ends in the block that applies them, which is
# the only other text, so a file without that block was cut short.
set handle [open $activity_file]
set lines [split [read $handle] \n]
close $handle
set number 0
set last 0
set closed 0
foreach line $lines {
  incr number
  if {$closed || $line eq ""} continue
  set last $number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]
      && [string is double -strict $density] && [string is double -strict $duty]} {
    set activity([string map {\\ {}} $key]) [list $density $duty]
  } elseif {[string match "foreach *" $line] && [array size activity]} {
    set closed 1
  } else {
    fail "$activity_file:$number: unparsed line '[string range $line 0 119]'"
  }
}
if {!$closed} {
  fail "$activity_file: no closing block after line $last, so the file is cut short"
}
unset lines

# Design, typical corner
# Only the typical Liberty is read. With the flow's three corners loaded, the timer takes leakage
# from another corner's view (about three times the typical figure).
set_thread_count 1
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {[catch {read_db $design_db} message]} {
  fail "can't read $design_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design_db holds no design"
}
set scene [sta::cmd_scene]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Port loads as in the sign-off power run
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "can't read $spef_file: $message"
  }
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc pin_key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

# Annotation by name
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set key [pin_key $pin]
  if {[info exists activity($key)]} {
    sta::set_power_pin_activity $pin {*}$activity($key)
    set given([get_full_name $pin]) 1
    incr annotated
  }
}
foreach port [get_ports *] {
  set key [pin_key $port]
  if {[info exists activity($key)] && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$activity($key)
    incr annotated
  }
}
if {$annotated == 0} {
  fail "no pin of $design_db is named in $activity_file"
}

# Clock networks
# Each clock is followed from its port through buffers, inverters, delay cells and clock gates to the
# clock pins of registers and SRAMs, with levels counted as in the power account. Every pin on the
# way is given its activity here, whatever the file says. A free-running branch runs at the port's
# rate. Behind a gate the rate is that gate's GCLK activity in the file, or else its enable duty times
# the rate at its clock input, which assumes an enable independent from cycle to cycle.
proc set_net_activity {net density duty} {
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timer's netlist"
    }
    sta::set_power_pin_activity $pin $density $duty
    set ::given([get_full_name $pin]) 1
  }
}

# Enable duty of a gate from its GATE pin, from a list of duties for gates that the activity file
# lacks, or else from the pin that drives the GATE net
set duties {}
if {[info exists ::env(TREE_POWER_DUTIES)] && $::env(TREE_POWER_DUTIES) ne ""} {
  set handle [open $::env(TREE_POWER_DUTIES)]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s*$} $line -> gate duty] || ![string is double -strict $duty]
        || $duty < 0 || $duty > 1} {
      fail "$::env(TREE_POWER_DUTIES):$number: unparsed line '$line'"
    }
    dict set duties $gate $duty
  }
  close $handle
}

proc enable_duty {inst} {
  global activity duties
  set key [string map {\\ {}} [$inst getName]]
  if {[info exists activity($key.GATE)]} {
    return [list [lindex $activity($key.GATE) 1] "enable duty of GATE"]
  }
  if {[dict exists $duties $key]} {
    return [list [dict get $duties $key] "enable duty from $::env(TREE_POWER_DUTIES)"]
  }
  set net [[$inst findITerm GATE] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
    if {[info exists activity($driver)]} {
      return [list [lindex $activity($driver) 1] "enable duty of $driver"]
    }
  }
  return {}
}

set tree {}
set sinks {}
set gates {}
set strays {}
foreach clock {clk_pix clk_fab} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  if {![info exists activity($clock)]} {
    fail "no activity for clock port $clock"
  }
  lassign $activity($clock) density duty
  sta::set_power_input_port_activity [get_ports $clock] $density $duty
  set waiting [list [list [$port getNet] 0 - $density $duty]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net level gate density duty
    set_net_activity $net $density $duty
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set key [string map {\\ {}} $name]
      set is_gate [expr {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"}]
      if {$is_gate || [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        if {[dict exists $tree $name]} {
          fail "$name is reached twice on the clock networks"
        }
        set below $gate
        set out_density $density
        set out_duty $duty
        if {$is_gate} {
          set below $name
          if {[info exists activity($key.GCLK)]} {
            lassign $activity($key.GCLK) out_density out_duty
            set source "GCLK in the file"
          } elseif {[llength [set enable [enable_duty $inst]]]} {
            lassign $enable enable source
            set out_density [expr {$enable * $density}]
            set out_duty [expr {$enable * $duty}]
          } else {
            fail "clock gate $key has no activity on GCLK, GATE or the GATE net's driver in $activity_file"
          }
          dict set gates $name [list $clock [expr {$level + 1}] $density $out_density $out_duty $source]
        } elseif {[string match sg13g2_inv* $master]} {
          set out_duty [expr {1.0 - $duty}]
        }
        dict set tree $name [list $clock [expr {$level + 1}] $gate [expr {$is_gate ? "gate" : "tree"}] $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [list [$output getNet] [expr {$level + 1}] $below $out_density $out_duty]
          }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        dict set sinks $name [list $clock [expr {$level + 1}] $gate register]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^[AB]_CLK$} $pin]} {
        if {![dict exists $sinks $name]} {
          dict set sinks $name [list $clock [expr {$level + 1}] $gate sram]
        }
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend strays "$name/$pin"
      }
    }
  }
}
if {[llength $strays]} {
  fail "the clock networks reach [llength $strays] pins that are neither tree nor sink, such as [lindex $strays 0]"
}

# Power
proc power_of {name} {
  global scene
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    fail "$name is not in the timer's netlist"
  }
  return [lrange [sta::instance_power $inst $scene] 0 3]
}

proc add {sums key values} {
  upvar $sums table
  if {![info exists table($key)]} {
    set table($key) {0 0.0 0.0 0.0 0.0}
  }
  set row $table($key)
  set result [list [expr {[lindex $row 0] + 1}]]
  foreach old [lrange $row 1 end] new $values {
    lappend result [expr {$old + $new}]
  }
  set table($key) $result
}

proc mw {values} {
  set result {}
  foreach value $values {
    lappend result [format %.4f [expr {1e3 * $value}]]
  }
  return $result
}

# Text table with the first column left-aligned
proc table {title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set text [list "" $title]
  foreach row [linsert $rows 0 $header] {
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      if {$index == 0} {
        lappend cells [format %-${width}s $cell]
      } else {
        lappend cells [format %${width}s $cell]
      }
      incr index
    }
    lappend text [string trimright [join $cells "  "]]
  }
  return $text
}

set instances [open $out_dir/instances.tsv w]
puts $instances [join {instance cell class clock level gate internal_w switching_w leakage_w total_w} \t]
set class_order {{clock tree} {clock gates} {gated registers} {free-running registers} {spare flops} {SRAM macros}}
foreach class $class_order {
  set classes($class) {0 0.0 0.0 0.0 0.0}
}
dict for {name entry} $tree {
  lassign $entry clock level gate kind master
  set values [power_of $name]
  set cell [string map {sg13g2_ {}} $master]
  set class [expr {$kind eq "gate" ? "clock gates" : "clock tree"}]
  add classes $class $values
  puts $instances [join [list [string map {\\ {}} $name] $master $class $clock $level [string map {\\ {}} $gate] {*}$values] \t]
  if {$kind ne "gate"} {
    set branch [expr {$gate eq "-" ? "free-running" : "behind a gate"}]
    add by_cell [list $clock $cell $branch] $values
    add by_branch [list $clock $branch] $values
  }
  add by_level [list $clock $level] $values
  lappend cells_at([list $clock $level]) $cell
}
set registers {}
dict for {name entry} $sinks {
  lassign $entry clock level gate kind
  if {$kind eq "sram"} {
    set class {SRAM macros}
  } elseif {[string match spare_* $name]} {
    set class {spare flops}
  } elseif {$gate ne "-"} {
    set class {gated registers}
  } else {
    set class {free-running registers}
  }
  if {$kind eq "register"} {
    dict set registers $name $class
  }
  set values [power_of $name]
  add classes $class $values
  puts $instances [join [list [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName] $class $clock \
    $level [string map {\\ {}} $gate] {*}$values] \t]
  dict incr sinks_at [list $clock $level]
}
close $instances
set design [lrange [sta::design_power $scene] 0 3]

# Unannotated pins
# Counted over the pins that the sign-off power run counts. The timer's own activity origin is no
# guide here, because it reports "unknown" on the nets behind SRAM outputs even when they are set.
foreach name [dict keys $registers] {
  set is_register([string map {\\ {}} $name]) 1
}
set unannotated {}
set pin_count 0
set register_pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pin_count
    if {![info exists given([get_full_name $pin])]} {
      lappend unannotated [get_full_name $pin]
      if {[info exists is_register([string map {\\ {}} [get_full_name $inst]])]} {
        incr register_pins
      }
    }
  }
}
set handle [open $out_dir/unannotated.txt w]
foreach pin $unannotated {
  puts $handle $pin
}
close $handle

# Clock pins of the registers
# With every register pin but CLK held still, a register's internal power is what its clock pin
# costs. This changes the activity, so it runs after every other figure.
foreach name [dict keys $registers] {
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
dict for {name class} $registers {
  add clock_pins $class [power_of $name]
}

# Report
set report [list "database    $design_db" "activity    $activity_file" "parasitics  $parasitics" "corner      typ"]
set rows {}
foreach class $class_order {
  set row [list $class [lindex $classes($class) 0] {*}[mw [lrange $classes($class) 1 end]]]
  if {[info exists clock_pins($class)]} {
    lappend row [format %.4f [expr {1e3 * [lindex $clock_pins($class) 1]}]]
  } else {
    lappend row -
  }
  lappend rows $row
}
lappend rows [list design [llength [sta::network_leaf_instances]] {*}[mw $design] -]
set class_table [table "Power by class (clock pins: a register's internal power with only CLK toggling)" \
  {class cells {internal mW} {switching mW} {leakage mW} {total mW} {clock pins mW}} $rows]
lappend report {*}$class_table

set rows {}
foreach key [lsort [array names by_branch]] {
  lappend rows [list [join $key] [lindex $by_branch($key) 0] {*}[mw [lrange $by_branch($key) 1 end]]]
}
lappend report {*}[table "Clock tree by branch (clock gates not included)" \
  {{clock branch} cells {internal mW} {switching mW} {leakage mW} {total mW}} $rows]

set rows {}
foreach key [lsort [array names by_cell]] {
  lassign $by_cell($key) count
  set total [lindex $by_cell($key) 4]
  lappend rows [list [join $key] $count {*}[mw [lrange $by_cell($key) 1 end]] [format %.2f [expr {1e6 * $total / $count}]]]
}
lappend report {*}[table "Clock tree by cell type and branch" \
  {{clock cell branch} cells {internal mW} {switching mW} {leakage mW} {total mW} {uW per cell}} $rows]

set rows {}
set levels [lsort -unique [concat [array names by_level] [dict keys $sinks_at]]]
foreach key [lsort -dictionary $levels] {
  set values {0 0.0 0.0 0.0 0.0}
  if {[info exists by_level($key)]} {
    set values $by_level($key)
  }
  set types -
  if {[info exists cells_at($key)]} {
    set types {}
    foreach cell [lsort -unique $cells_at($key)] {
      lappend types $cell:[llength [lsearch -all -exact $cells_at($key) $cell]]
    }
  }
  set sink_count 0
  if {[dict exists $sinks_at $key]} {
    set sink_count [dict get $sinks_at $key]
  }
  lappend rows [list [join $key] [lindex $values 0] {*}[mw [lrange $values 1 end]] $sink_count [join $types]]
}
lappend report {*}[table "Clock tree and gates by level from the root (sinks: registers, spare flops and SRAM clock pins)" \
  {level cells {internal mW} {switching mW} {leakage mW} {total mW} sinks {cell types}} $rows]

set rows {}
set from_file 0
dict for {name entry} $gates {
  lassign $entry clock level in_density density duty source
  if {$source eq "GCLK in the file"} {
    incr from_file
  }
  set share -
  if {$in_density > 0} {
    set share [format %.5f [expr {$density / $in_density}]]
  }
  lappend rows [list [string map {\\ {}} $name] $clock $level $share [format %.5f $duty] $source]
}
lappend report {*}[table "Clock gates and the activity given to their branches (clocked share: GCLK over CLK toggles)" \
  {gate clock level {clocked share} {GCLK duty} source} [lsort -index 0 $rows]]

set summary [list \
  "Activity: $annotated pins and ports named in the file, [llength $unannotated] of $pin_count pins without an activity" \
  "(unannotated.txt, $register_pins of them on registers), $from_file of [dict size $gates] clock gates from GCLK in the file" \
  "and the rest from their enable duty" \
  "" \
  "TREE-POWER PASS clock tree [format %.4f [expr {1e3 * [lindex $classes(clock\ tree) 4]}]] mW,\
 design [format %.4f [expr {1e3 * [lindex $design 3]}]] mW, [llength $unannotated] unannotated pins"]
lappend report "" {*}$summary

set handle [open $out_dir/tree_power.txt w]
puts $handle [join $report \n]
close $handle

# The console gets the class table only, a line at a time, since long writes come out interleaved in the log
foreach line [concat [lrange $report 0 3] $class_table [list ""] $summary] {
  puts $line
}
