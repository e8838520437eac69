# Hold slack at the SRAM inputs by pin class, at the slow and fast corners, on extracted parasitics

set design_source $::env(HOLD_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $::env(HOLD_SPEF_SLOW)
read_spef -corner fast $::env(HOLD_SPEF_FAST)

# Pin classes by name: address, data in, enables, and the test inputs that the wrappers tie
proc pin_class {name} {
  switch -regexp $name {
    {_ADDR} { return address }
    {_DIN} { return data }
    {_WEN|_REN|_MEN} { return enable }
    {_BM} { return "bit mask" }
    default { return other }
  }
}

# The wide derivative's line buffers use the FIFO's macro, and their write data has a hold class of its
# own there. HOLD_LINE_BUFFERS names them by instance (*u_line_buffer*); unset, data is one class.
set line_buffers [expr {[info exists ::env(HOLD_LINE_BUFFERS)] ? $::env(HOLD_LINE_BUFFERS) : ""}]
set required_classes [expr {$line_buffers eq "" ? {data address enable} : {{line data} data address enable}}]

# A run with a margin above zero shows that a miss fails
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]
set handle [open $::env(HOLD_REPORT) w]
puts $handle [format "%-10s %-10s %6s %10s  %s" corner class pins worst pin]
set found 0
set misses {}
foreach corner {slow fast} {
  set worst {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      if {[string match *CLK $name]} continue
      set pin [sta::find_pin [$inst getName]/$name]
      set path [lindex [find_timing_paths -corner $corner -path_delay min -to $pin] 0]
      if {$path eq ""} continue
      set slack [sta::time_sta_ui [$path slack]]
      set class [pin_class $name]
      if {$class eq "data" && $line_buffers ne "" && [string match $line_buffers [$inst getName]]} {
        set class "line data"
      }
      dict incr count $corner,$class
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [$inst getName]/$name]
      }
      incr found
    }
  }
  foreach class $required_classes {
    if {![dict exists $worst $class]} {
      lappend misses "$corner $class: no timed pin"
    }
  }
  dict for {class item} $worst {
    puts $handle [format "%-10s %-10s %6d %10.3f  %s" $corner $class [dict get $count $corner,$class] {*}$item]
    if {[lindex $item 0] < $margin} {
      lappend misses "$corner $class: [format %.3f [lindex $item 0]] ns at [lindex $item 1]"
    }
  }
}
close $handle
puts [string trimright [read [set handle [open $::env(HOLD_REPORT)]]]]
close $handle
if {!$found} {
  puts "SRAM-HOLD FAIL: no timed SRAM input pin found"
  exit 1
}
if {[llength $misses]} {
  puts "SRAM-HOLD FAIL: below [format %.3f $margin] ns: [join $misses {; }]"
  exit 1
}
puts "SRAM-HOLD PASS: every SRAM input class at or above [format %.3f $margin] ns at slow and fast"
