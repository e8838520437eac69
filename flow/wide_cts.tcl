# Clock trees of halite_fcmp_wide: revision C's trees and SRAM clock branch, with the SRAM input window
# reported by pin class and the line buffers' write data apart

source flow/revc_cts.tcl

# SRAM input window after the tree
# The advance (SRAM_ADVANCE_NS) must cover the inputs' hold and leave the enables their setup. The line
# buffers' write data is its own class, since the 256x32 macro asks more data hold than the 256x16.
set window_classes {
  "line-buffer write data" {*u_line_buffer* *_DIN*}
  "FIFO write data" {*u_fifo* *_DIN*}
  "address" {* *_ADDR*}
  "enables" {* *_?EN}
}
set summary [open $reports/cts_summary.txt a]
foreach {class patterns} $window_classes {
  lassign $patterns inst_pattern pin_pattern
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters || ![string match $inst_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match $pin_pattern $name]
          && ![string match *BIST* $name]} {
        set pin [sta_pin $iterm]
        if {[llength [find_timing_paths -corner slow -path_delay min -to $pin]]} {
          lappend pins $pin
        }
      }
    }
  }
  if {![llength $pins]} {
    error "no timed SRAM input in class $class"
  }
  set line [format "SRAM window, %s, %d pins:" $class [llength $pins]]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -to $pins] 0]
    append line [format " hold %s %.3f ns," $corner [sta::time_sta_ui [$path slack]]]
  }
  set path [lindex [find_timing_paths -corner slow -path_delay max -to $pins] 0]
  append line [format " setup slow %.3f ns" [sta::time_sta_ui [$path slack]]]
  puts $summary $line
}
close $summary
