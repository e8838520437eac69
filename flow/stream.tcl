# GDS of a final DEF, shared by both revisions' finishing steps and the layer XOR's bad input

# North-east notch of the L: the placement blockage at the die's corner
proc die_notch {block} {
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return $box
    }
  }
  error "no placement blockage at the die's north-east corner"
}

# KLayout merges the DEF with the kit's cell and SRAM layouts through the platform's layer table, then
# adds the outline of the L and the fill. LEF paths are given whole, because the platform's .lyt would
# look for them beside the DEF. Returns the stream's summary lines.
proc stream_gds {block def_file gds_file log_file} {
  global pdk sram_masters
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch [die_notch $block]
  set outline {}
  foreach {x y} [list 0 0 [$die xMax] 0 [$die xMax] [$notch yMin] [$notch xMin] [$notch yMin] \
    [$notch xMin] [$die yMax] 0 [$die yMax]] {
    lappend outline [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }

  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set lefs [list $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  set layouts [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach master $sram_masters {
    lappend lefs $pdk/sg13g2_sram/lef/$master.lef
    lappend layouts $pdk/sg13g2_sram/gds/$master.gds
  }

  # The kit's SRAM layouts hold empty placeholder cells of the bit array
  set allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
  exec klayout -b -r flow/stream.py \
    -rd def_file=$def_file -rd out_file=$gds_file -rd top=[$block getName] \
    -rd tech_file=$platform/sg13g2.lyt -rd map_file=$platform/sg13g2.map \
    -rd lef_files=$lefs -rd gds_files=$layouts -rd outline=$outline -rd allow_empty=$allow_empty \
    > $log_file 2>@1
  return [exec grep {^stream:} $log_file]
}
