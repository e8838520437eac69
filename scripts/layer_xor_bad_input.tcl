# Copy of a final database with one standard cell moved east by one site, streamed as the final GDS

set build $::env(XOR_BAD_DIR)
set design_source $::env(XOR_SOURCE_DB)
source flow/setup.tcl
file mkdir $build/logs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Two-site fill cells by their south-west corner
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_fill_2"} {
    set box [$inst getBBox]
    dict set fillers "[$box xMin] [$box yMin]" $inst
  }
}

# Cell
# The first logic cell by name with a two-site fill cell east of it. The cell takes the fill
# cell's west site, and one-site fill cells close the row on both sides, so the copy stays legal
# and the cell outlines, which the active and poly fill follow, cover the same area as before.
set chosen ""
foreach inst_name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getType] ne "CORE" || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set key "[$box xMax] [$box yMin]"
  if {[dict exists $fillers $key]} {
    set chosen $inst
    set filler [dict get $fillers $key]
    break
  }
}
if {$chosen eq ""} {
  error "no logic cell with a two-site fill cell east of it"
}

# Move
set box [$chosen getBBox]
set west [$box xMin]
set window [list $west [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]]
lassign [$chosen getLocation] x y
$chosen setLocation [expr {$x + $site}] $y
puts "moved [$chosen getName] ([[$chosen getMaster] getName]) from ([um $x], [um $y]) to ([um [expr {$x + $site}]], [um $y]) um"
puts "window [join [lmap value $window {um $value}] { }] um"

lassign [$filler getLocation] fill_x fill_y
set orient [$filler getOrient]
set name [$filler getName]
odb::dbInst_destroy $filler
set one_site [[ord::get_db] findMaster sg13g2_fill_1]
foreach {suffix fill_at} [list _west $west _east [expr {$fill_x + $site}]] {
  set narrow [odb::dbInst_create $block $one_site $name$suffix]
  $narrow setOrient $orient
  $narrow setLocation $fill_at $fill_y
  $narrow setPlacementStatus PLACED
}
puts "replaced $name by sg13g2_fill_1 at ([um $west], [um $fill_y]) and ([um [expr {$fill_x + $site}]], [um $fill_y]) um"
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def

# GDS, streamed as the finishing steps stream
source flow/stream.tcl
puts [stream_gds $block $build/final.def $build/final.gds $build/logs/stream.log]
