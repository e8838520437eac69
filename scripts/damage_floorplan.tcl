# A bad input for the floorplan check: the placed database with every cell of the merger moved into the
# north-west arm, into the channel between lanes 0 and 1, so that the merger's nets to the lanes below
# the notch and to the coded output all pass the east crossing. The check's east_crossing item must
# fail on it.

set design_source $::env(PLACED_DB)
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(600 * $dbu)}]
set y [expr {round(1100 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_merge_funnel.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  $inst setLocation $x $y
  incr moved
}
if {!$moved} {
  error "no cell of u_merge_funnel found in $::env(PLACED_DB)"
}
puts "damage: $moved cells of u_merge_funnel moved to 600,1100 um"
write_db $::env(DAMAGED_DB)
