# Final database, netlist, DEF and GDS of revision B from its ECO database

set build $::env(BUILD_DIR)
set design_source $build/5_eco_change2.odb
source flow/setup.tcl
set reports $build/reports
file mkdir $reports $build/logs
set block [ord::get_db_block]

# Revision A's instances
# Revision A's fill cells are still in place, since no cell moved, so nothing is placed here. Every
# instance is compared with revision A's final database by name, master, place and orientation.
source flow/revb_spares.tcl
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(REVB_BASE)/final.odb
lassign [instance_changes [instance_table [[$base_db getChip] getBlock]] $block] instance_line instance_faults instance_detail
puts $instance_line
if {$instance_faults > 0} {
  error "$instance_line: [join $instance_detail {; }]"
}
check_placement -verbose

# Wires against revision A
# The ECO scripts reroute only the nets that they list, but the detailed router may also move a
# neighbour's wire to clear a short, so every net's wire is compared with revision A's.
set base_block [[$base_db getChip] getBlock]
set listed [dict create]
foreach stage {revb_change1 revb_change2} {
  set handle [open $reports/${stage}_nets.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set listed $name 1
  }
  close $handle
}
set rewired 0
set unlisted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL" || [wire_data $net] ne [wire_data $base_net]} {
    incr rewired
    if {![dict exists $listed [$net getName]]} {
      lappend unlisted [$net getName]
    }
  }
}
set wire_line "signal nets whose wires differ from revision A: $rewired, [llength $unlisted] of them not listed by the ECO scripts"
puts $wire_line
if {[llength $unlisted]} {
  puts "first nets moved by the router alone: [lrange $unlisted 0 9]"
}

# Final database, netlist and DEF
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $build/final.odb
write_verilog -remove_cells $fill_cells $build/final.v
write_def $build/final.def
set handle [open $reports/final_area.txt w]
puts $handle [format "design area %.0f um2, SRAMs included" [expr {[rsz::design_area] * 1e12}]]
close $handle

# GDS
# The stream is revision A's. Its active and poly fill follows the cell outlines alone, so it comes
# out the same as revision A's.
source flow/stream.tcl
set stream [stream_gds $block $build/final.def $build/final.gds $build/logs/stream.log]
puts $stream

set handle [open $reports/revb_finish_summary.txt w]
puts $handle "revb_finish: $instance_line (revision A: $::env(REVB_BASE)/final.odb)"
puts $handle "revb_finish: $wire_line"
puts $handle [join [lmap line [split $stream \n] {string cat "revb_finish: " $line}] \n]
close $handle
