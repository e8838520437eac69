# Picture of a placed or routed database, without the power grid
read_db $::env(IMAGE_DB)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# Nets of the ECO, one highlight group for each file of net names
if {[info exists ::env(IMAGE_NETS)]} {
  set block [ord::get_db_block]
  set highlighted {}
  gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set group 0
    foreach file $::env(IMAGE_NETS) {
      set handle [open $file]
      foreach name [split [string trim [read $handle]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "net $name of $file is not in the database"
        }
        gui::highlight_net [$net getName] $group
        dict incr highlighted $group
      }
      close $handle
      incr group
    }
    save_image -width $width $::env(IMAGE)
  } false
  puts "highlighted nets by group: $highlighted"
  exit
}

if {![info exists ::env(IMAGE_UNITS)] || !$::env(IMAGE_UNITS)} {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
  exit
}

# Cells coloured by unit
# Units and the GUI's highlight groups, whose colours are fixed
set units {
  lane0 {0 green #00ff00}
  lane1 {1 yellow #ffff00}
  lane2 {2 cyan #00ffff}
  lane3 {3 magenta #ff00ff}
  merger {4 red #ff0000}
  pix_input {8 orange #ffa500}
  ahb_regs {7 blue #0000ff}
  spares {5 {dark green} #008000}
}

proc unit_by_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^gen_(lane|prefetch)\[(\d+)\]\.} $name -> kind lane]} {
    return lane$lane
  }
  switch -glob $name {
    u_merge_funnel.* - u_code_output.* { return merger }
    u_pix_input.* { return pix_input }
    u_ahb_regs.* { return ahb_regs }
    spare_* { return spares }
  }
  return ""
}

set block [ord::get_db_block]
set unit_of {}
set named {}
foreach inst [$block getInsts] {
  set unit [unit_by_name [$inst getName]]
  if {$unit ne ""} {
    dict set unit_of $inst $unit
    dict incr named $unit
  }
}

# Synthesis names only registers, clock gates and SRAMs after their unit, and the repair's buffers
# not at all. An unnamed cell takes the unit that reaches it first through signal nets of at most
# 16 pins, and stays grey when two units reach it in the same step. Reset, scan enable and other
# wide nets would join every unit, so they are not followed.
set fanout_limit 16
set frontier [dict keys $unit_of]
set traced {}
while {[llength $frontier]} {
  set reached {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $fanout_limit} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit_of $other]} continue
        if {[dict exists $reached $other] && [dict get $reached $other] ne $unit} {
          dict set reached $other shared
        } else {
          dict set reached $other $unit
        }
      }
    }
  }
  set frontier {}
  dict for {inst unit} $reached {
    dict set unit_of $inst $unit
    if {$unit ne "shared"} {
      lappend frontier $inst
      dict incr traced $unit
    }
  }
}

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  dict for {inst unit} $unit_of {
    if {$unit eq "shared"} continue
    gui::highlight_inst [$inst getName] [lindex [dict get $units $unit] 0]
  }
  set die [$block getDieArea]
  set x [expr {[$die xMax] / double([$block getDbUnitsPerMicron]) - 500}]
  set y [expr {[$die yMax] / double([$block getDbUnitsPerMicron]) - 60}]
  dict for {unit style} $units {
    add_label -position [list $x $y] -anchor "left center" -color [lindex $style 2] -size 30 $unit
    set y [expr {$y - 50}]
  }
  save_image -width $width $::env(IMAGE)
} false

# Key
puts [format "%-10s %-11s %7s %7s" unit colour named traced]
dict for {unit style} $units {
  lassign $style group colour
  puts [format "%-10s %-11s %7d %7d" $unit $colour \
    [expr {[dict exists $named $unit] ? [dict get $named $unit] : 0}] \
    [expr {[dict exists $traced $unit] ? [dict get $traced $unit] : 0}]]
}
set cells [llength [$block getInsts]]
set coloured [tcl::mathop::+ {*}[dict values $named] {*}[dict values $traced]]
puts [format "%-10s %-11s %7d" rest grey [expr {$cells - $coloured}]]
