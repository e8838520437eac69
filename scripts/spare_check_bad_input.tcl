# A damaged copy of the placed database, on which the spare check must fail

set_thread_count 3
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Offset register position
set sx 0
set sy 0
set count 0
foreach inst [$block getInsts] {
  if {[string first "u_merge_funnel.fill\[" [string map {\\ ""} [$inst getName]]] == 0} {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    incr count
  }
}
set cx [expr {$sx / $count}]
set cy [expr {$sy / $count}]

# Every group near the offset register goes
set removed {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  if {hypot($x - $cx, $y - $cy) <= 110 * $dbu} {
    lappend removed $group
  }
}
set removed [lsort -unique $removed]
foreach net [$block getNets] {
  if {[regexp {^(spare_\d+)_} [$net getName] -> group] && $group in $removed} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group] && $group in $removed} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "removed [llength $removed] spare groups near the offset register"

# One fabric spare flop leaves its chain
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_*_flop [$inst getName]] && [[[$inst findITerm CLK] getNet] getName] eq "clk_fab"} {
    [$inst findITerm SCD] disconnect
    puts "disconnected [$inst getName]/SCD"
    break
  }
}

write_db $::env(DAMAGED_DB)
