# Libraries, corners and parasitic estimates; loads the design from $design_source (.odb or .v)

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Results repeat exactly only at one thread count, so the flow pins it
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Physical views and the design
if {[file extension $design_source] eq ".odb"} {
  read_db $design_source
} else {
  read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $pdk/sg13g2_sram/lef/$master.lef
  }
}

# Timing corners
# The SRAM fast view is characterized at -55 C; it is the nearest the kit has to the cells' -40 C.
define_corners slow fast typ
set corner_suffix [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C} \
  typ {typ_1p20V_25C typ_1p20V_25C}]
dict for {corner suffixes} $corner_suffix {
  lassign $suffixes cell_suffix sram_suffix
  read_liberty -corner $corner $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $pdk/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}

if {[file extension $design_source] ne ".odb"} {
  read_verilog $design_source
  link_design halite_fcmp
}

# Wire parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Grade
# The 160 MHz grade sets these in its make file, and revisions A to C take the defaults. The grade carries
# revision B's row padding in its RTL, so it keeps no reserve on the offset register.
set pix_period [expr {[info exists ::env(PIX_PERIOD_NS)] ? $::env(PIX_PERIOD_NS) : 7.142}]
set offset_reserve [expr {[info exists ::env(OFFSET_RESERVE_NS)] ? $::env(OFFSET_RESERVE_NS) : 2.5}]

# The merger's bit-offset register (fill): in revision A its D inputs keep 2.5 ns of setup slack for revision B
set offset_register_pattern {u_merge_funnel.fill[*/D}

# Placement and repair see the offset register's D inputs tighter by the reserve, and the reports drop it again
proc reserve_offset_slack {pins} {
  if {$::offset_reserve > 0} {
    set_max_delay [expr {$::pix_period - 0.21 - $::offset_reserve}] -to $pins
  }
}

proc release_offset_slack {pins} {
  if {$::offset_reserve > 0} {
    unset_path_exceptions -to $pins
  }
}

# Cells the tools may not pick
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
