# Class, clock level and clock gate of every instance of a final database, for the power account

set design_db $::env(POWER_DB)
set table_file $::env(POWER_CLASSES)

proc fail {message} {
  puts "POWER-CLASSES FAIL $message"
  exit 1
}

if {[catch {read_db $design_db} message]} {
  fail "can't read $design_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design_db holds no design"
}

# Clock networks
# Each clock is followed from its port through buffers, inverters, delay cells and clock gates to the
# clock pins of registers and SRAMs. A cell's level is its stage count from the port, so the first
# buffer is level 1 and a register sits one level below the cell that drives its clock pin. Every cell
# and sink keeps the nearest clock gate above it.
set tree {}
set sinks {}
set strays {}
foreach clock {clk_pix clk_fab} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  set waiting [list [list [$port getNet] 0 -]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net level gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set is_gate [expr {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"}]
      if {$is_gate || [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        if {[dict exists $tree $name]} {
          fail "$name is reached twice on the clock networks"
        }
        dict set tree $name [list $clock [expr {$level + 1}] $gate [expr {$is_gate ? "gate" : "tree"}]]
        set below [expr {$is_gate ? $name : $gate}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [list [$output getNet] [expr {$level + 1}] $below]
          }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
        dict set sinks $name [list $clock [expr {$level + 1}] $gate register]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^[AB]_CLK$} $pin]} {
        # An SRAM keeps the level of the first of its two clock pins that the search reaches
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

# Classes by name
# The patterns are those of the area account, where OpenROAD names each repair by its cause.
set repair_causes {
  hold {hold*}
  electrical {fanout* wire* load_slew* max_cap* max_length* repeater* eco_sram_buffer*}
  timing {rebuffer* split*}
  placement {place*}
}
set port_buffers {input* output* *_port_buffer}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc repair_cause {name} {
  global repair_causes
  foreach {cause patterns} $repair_causes {
    if {[matches $name $patterns]} {
      return $cause
    }
  }
  return ""
}

# Hold paths
# A register whose output reaches its own D input through one or two cells holds its value under an
# enable (a mux or an AOI pair), so that enable can drive a clock gate. Deeper loops are mostly
# counters and state machines and are not counted.
proc hold_depth {inst} {
  set output [[$inst findITerm Q] getNet]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth <= 2} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {$net eq $output} {
        return $depth
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^sg13g2_s?df} [[$driver getMaster] getName]]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return none
}

# Every instance
set handle [open $table_file w]
puts $handle [join {instance cell class detail clock level gate hold} \t]
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set clock -
  set level -
  set gate -
  set detail -
  if {[dict exists $tree $name]} {
    lassign [dict get $tree $name] clock level gate kind
    if {$kind eq "gate"} {
      set class {clock gates}
    } else {
      set class {clock tree}
      set detail $master
    }
  } elseif {[string match spare_* $name]} {
    set class spares
    set detail [expr {[regexp {^sg13g2_s?df} $master] ? "register" : "logic"}]
    if {[dict exists $sinks $name]} {
      lassign [dict get $sinks $name] clock level gate
    }
  } elseif {[dict exists $sinks $name]} {
    lassign [dict get $sinks $name] clock level gate kind
    if {$kind eq "sram"} {
      set class {SRAM macros}
    } elseif {$gate ne "-"} {
      set class {gated registers}
    } else {
      set class {free-running registers}
    }
  } elseif {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    set class other
    set detail fill
  } elseif {[string match sg13g2_antenna* $master]} {
    set class diodes
  } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
    set class ties
  } elseif {[[$inst getMaster] isBlock]} {
    fail "SRAM $name has no clock pin on a clock network"
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    fail "register $name has no clock pin on a clock network"
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    fail "clock gate $name is not on a clock network"
  } elseif {[set cause [repair_cause $name]] ne ""} {
    set class {repair buffers}
    set detail $cause
  } elseif {[matches $name $port_buffers]} {
    set class other
    set detail {port buffers}
  } elseif {[regexp {^_\d+_$} $name]} {
    set class {combinational logic}
  } else {
    set class other
    set detail unmatched
  }
  set hold -
  if {[regexp {registers} $class]} {
    set hold [hold_depth $inst]
  }
  dict incr counts $class
  puts $handle [join [list [string map {\\ {}} $name] $master $class $detail $clock $level [string map {\\ {}} $gate] $hold] \t]
}
close $handle

dict for {class count} $counts {
  puts [format "%-24s %7d" $class $count]
}
puts "POWER-CLASSES PASS [llength [$block getInsts]] instances in $table_file"
