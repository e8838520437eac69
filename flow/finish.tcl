# Fill cells, final database, netlist and GDS of halite_fcmp

set build $::env(BUILD_DIR)
set design_source $build/5_2_eco.odb
source flow/setup.tcl
set reports $build/reports
file mkdir $reports

# Fill cells
# Plain fill cells only. The kit's decap cells, placed after routing, break Metal1 spacing (M1.b)
# against the routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final database, netlist and DEF
write_db $build/final.odb
write_verilog -remove_cells $fill_cells $build/final.v
write_def $build/final.def
set handle [open $reports/final_area.txt w]
puts $handle [format "design area %.0f um2, SRAMs included" [expr {[rsz::design_area] * 1e12}]]
close $handle

# GDS
source flow/stream.tcl
puts [stream_gds [ord::get_db_block] $build/final.def $build/final.gds $build/logs/stream.log]
