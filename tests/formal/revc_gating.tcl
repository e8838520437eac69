# Revision C's clock gates against revision B's RTL: every register and port alike, cycle for cycle, in functional mode
set formal [file dirname [info script]]
set out $::env(REVC_GATING_OUT)
set files $::env(REVC_GATING_FILES)

# Sorted names of the wires that a selection of flops drives, also written to a file
proc flop_outputs {selection file} {
  yosys tee -q -o $file select -list {*}$selection %co1:+\[Q\] w:* %i
  set handle [open $file]
  set names [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
  return $names
}

proc prepare {name rtl} {
  global formal out files clock_registers

  # Read and flatten
  yosys design -reset
  yosys read_verilog -formal $formal/free_value.v
  set sources {}
  foreach file $files {
    lappend sources [file join $rtl $file]
  }
  yosys read_slang --top halite_fcmp $formal/models.sv {*}$sources
  yosys chformal -remove
  yosys delete t:\$print
  yosys hierarchy -top halite_fcmp
  yosys proc
  yosys flatten

  # The SRAM models ignore addresses and write data, so every macro pin becomes an output before any clean-up, or
  # the FIFO pointers and the encoder's window would be removed as dead logic. The read data is an input, which
  # equiv_make shares between the two revisions.
  yosys expose -input w:*.u_macro.read_value
  yosys expose w:*.u_macro.A_* w:*.u_macro.B_*
  yosys memory -nomap
  yosys memory_map
  set registers [flop_outputs t:\$*ff* $out/$name.registers.txt]

  # The gate model's latch leaves an x branch for the clock's high phase, which would make every gated enable free
  # in the solver. It is dropped before the gated flops become enable flops on their source clock.
  yosys opt_expr -mux_undef
  yosys formalff -declockgate
  yosys opt_clean

  # Every flop kept, and every flop on clk_pix or clk_fab, so that a missed gate can't hide behind a clock that
  # the proof ignores
  yosys select -assert-none t:\$*latch* t:\$mem*
  yosys select -assert-none t:\$*ff* w:clk_pix w:clk_fab %u %co1:+\[CLK\] %d
  if {[flop_outputs t:\$*ff* $out/$name.registers_kept.txt] ne $registers} {
    error "$name: flops were lost before the proof (see $out/$name.registers.txt)"
  }
  foreach clock {clk_pix clk_fab} {
    set clock_registers($name,$clock) [flop_outputs "w:$clock %co1:+\[CLK\] t:\$*ff* %i" $out/$name.$clock.txt]
  }

  # Functional mode
  yosys cd halite_fcmp
  yosys delete -port w:scan_en
  yosys connect -set scan_en 1'b0
  yosys cd ..

  # Enables and resets as logic, so that each flop's hold path reads its own matched output
  yosys async2sync
  yosys dffunmap
  yosys opt_clean
  yosys select -assert-none t:\$anyseq t:\$anyconst

  yosys rename halite_fcmp $name
  yosys design -stash $name
}

prepare gold $::env(REVC_GATING_GOLD)
prepare gate $::env(REVC_GATING_GATE)

# Same registers on each clock in both revisions
foreach clock {clk_pix clk_fab} {
  if {$clock_registers(gold,$clock) ne $clock_registers(gate,$clock)} {
    error "the registers on $clock differ between the revisions (see $out/gold.$clock.txt)"
  }
}

# Register correspondence
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys tee -o $out/equiv_status.txt equiv_status
