# A damaged copy of the final database, on which the clock check must fail

set_thread_count 4
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Deepest buffer of a clock's ungated tree whose loads are all flop clock pins
# The search goes level by level from the port and stops at clock gates, so the last leaf found is
# the latest one that drives flops directly.
proc leaf_buffer {port} {
  set leaf ""
  set waiting [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      set loads 0
      set flops 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          set master [[$load getInst] getMaster]
          incr loads
          incr flops [expr {[$load isClocked] && ![$master isBlock] && ![string match *lgcp* [$master getName]]}]
        }
      }
      if {$loads && $loads == $flops} {
        set leaf $inst
      } else {
        lappend waiting $output
      }
    }
  }
  if {$leaf eq ""} {
    error "no leaf buffer on $port"
  }
  return $leaf
}

# One clk_fab buffer 600 um west
set moved [leaf_buffer clk_fab]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 600 * $dbu}] $y
puts [format "moved %s 600 um west to %.1f,%.1f um" [$moved getName] [expr {$x / double($dbu) - 600}] [expr {$y / double($dbu)}]]

# SRAMs clocked from a register leaf
# The SRAM branch is left without loads, so the SRAMs see the registers' own arrival and lose
# their advance.
set leaf [leaf_buffer clk_pix]
set leaf_net [[$leaf findITerm X] getNet]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    $iterm connect $leaf_net
    incr count
  }
}
puts "reconnected $count SRAM clock pins to [$leaf_net getName], the output of [$leaf getName]"

write_db $::env(DAMAGED_DB)
