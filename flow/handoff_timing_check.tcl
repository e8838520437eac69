# Reads the timing views back in a bare sta: the Liberty models at each corner, or one stand-alone SDC

set check $::env(HANDOFF_CHECK)
set scratch $::env(HANDOFF_SCRATCH)
file mkdir $scratch
set passed 0
set failed 0

proc item {ok name text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $text"
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc finish {} {
  puts "[string toupper $::check]-CHECK $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Liberty models
# A wrapper instantiates the model, and zero output delays leave each output's arrival equal to its
# clock-to-output time at the port load. The clocks must be propagated: OpenSTA takes the model's
# clock tree path out of the output arcs and adds it back only as the latency of a propagated clock.
if {$check eq "liberty"} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners lib $::env(HANDOFF_LIBERTY) {
    if {![file exists $lib] || ![file size $lib]} {
      item 0 read/$corner "$lib is missing or empty"
      finish
    }
    read_liberty -corner $corner $lib
    set text [read [set handle [open $lib]]]
    close $handle
    foreach clock {clk_pix clk_fab} {
      set insertion {}
      foreach side {min max} {
        set pattern [string map [list CLOCK $clock SIDE $side] \
          {pin\("CLOCK"\).*?timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {[regexp $pattern $text -> value]} {
          lappend insertion $side $value
        }
      }
      item [expr {[llength $insertion] == 4}] insertion/$corner/$clock \
        "clock tree path [join $insertion { }] ns (rise) in [file tail $lib]"
    }
  }

  set wrapper $scratch/wrapper.v
  set handle [open $wrapper w]
  puts $handle "module handoff_wrapper (clk_pix, clk_fab, m_code_tvalid, ahb_hrdata);"
  puts $handle "  input clk_pix;"
  puts $handle "  input clk_fab;"
  puts $handle "  output m_code_tvalid;"
  puts $handle "  output \[31:0\] ahb_hrdata;"
  puts $handle "  halite_fcmp u_block (.clk_pix(clk_pix), .clk_fab(clk_fab), .m_code_tvalid(m_code_tvalid), .ahb_hrdata(ahb_hrdata));"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design handoff_wrapper

  set pix_period [expr {[info exists ::env(PIX_PERIOD_NS)] ? $::env(PIX_PERIOD_NS) : 7.142}]
  create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
  create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
  set_propagated_clock [all_clocks]
  set_output_delay 0 -clock clk_pix [get_ports m_code_tvalid]
  set_output_delay 0 -clock clk_fab [get_ports ahb_hrdata*]
  set_load 0.015 [all_outputs]

  set arcs {}
  foreach corner $corners {
    foreach {clock port} {clk_pix m_code_tvalid clk_fab ahb_hrdata*} {
      foreach side {max min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $side -to [get_ports $port]] 0]
        set value [expr {$path eq "" ? "" : [sta::time_sta_ui [$path data_arrival_time]]}]
        dict set arcs $corner $port $side $value
      }
      set max [dict get $arcs $corner $port max]
      set min [dict get $arcs $corner $port min]
      item [expr {$max ne "" && $max > 0}] arc/$corner/$port \
        [expr {$max eq "" ? "no arc from $clock" : [format "%s to %s %.3f ns latest, %.3f ns earliest" $clock $port $max $min]}]
    }
  }
  report_checks -corner slow -path_delay max -to [get_ports m_code_tvalid] -digits 3
  report_checks -corner fast -path_delay max -to [get_ports m_code_tvalid] -digits 3

  foreach port {m_code_tvalid ahb_hrdata*} {
    set slow [dict get $arcs slow $port max]
    set typ [dict get $arcs typ $port max]
    set fast [dict get $arcs fast $port max]
    set ordered [expr {$slow ne "" && $typ ne "" && $fast ne "" && $fast < $typ && $typ < $slow}]
    set times [lmap value [list $slow $typ $fast] { if {$value eq ""} { string cat none } else { format %.3f $value } }]
    item $ordered order/$port "clock to $port latest: slow [lindex $times 0], typ [lindex $times 1], fast [lindex $times 2] ns"
  }
  finish
}

# Stand-alone SDC
# The file may source nothing and call none of the sign-off tool's helpers, and it must read with
# no message into a session that holds only the kit's Liberty and the netlist.
set sdc $::env(HANDOFF_SDC)
if {![file exists $sdc] || ![file size $sdc]} {
  item 0 read "$sdc is missing or empty"
  finish
}
set text [read [set handle [open $sdc]]]
close $handle
set outside [regexp -all -line {^\s*source\s|/opt/|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]
item [expr {$outside == 0}] alone "$outside lines that source a file or call a helper in [file tail $sdc]"

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design halite_fcmp

sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
set lines [llength [lsearch -all -regexp [split $messages \n] {\S}]]
item [expr {$status == 0 && $lines == 0}] read \
  [expr {$status ? "read_sdc stopped: $error" : "$lines messages from read_sdc[expr {$lines ? ": [lindex [split [string trim $messages] \n] 0]" : ""}]"}]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
item [expr {$clocks eq {clk_fab clk_pix}}] clocks "clocks: $clocks"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set lines [llength [lsearch -all -regexp [split $report \n] {\S}]]
item [expr {$lines == 0}] check_setup "$lines lines from check_setup[expr {$lines ? ": [lindex [split [string trim $report] \n] 0]" : ""}]"

set path [lindex [find_timing_paths -path_delay max] 0]
item [expr {$path ne ""}] timed \
  [expr {$path eq "" ? "no path" : [format "worst setup slack %.3f ns with the kit's slow Liberty and no parasitics" [sta::time_sta_ui [$path slack]]]}]
finish
