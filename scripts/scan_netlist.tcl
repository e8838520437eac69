# Placed netlist for the scan shift simulation, and a copy with one chain link broken

set_thread_count 3
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set out $::env(SCAN_DIR)

write_verilog $out/halite_fcmp_placed.v

# Broken copy
# The first functional flop by name whose scan input comes straight from another flop's Q takes that
# flop's own scan input instead. Its chain is then one flop shorter, and the simulation must see it.
set bypassed ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set scan_input [$inst findITerm SCD]
  set driver [[$scan_input getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
  set previous [$driver getInst]
  if {![string match sg13g2_sdf* [[$previous getMaster] getName]]} continue
  $scan_input disconnect
  $scan_input connect [[$previous findITerm SCD] getNet]
  set bypassed [$previous getName]
  puts "bypassed $bypassed ahead of [$inst getName]"
  break
}
if {$bypassed eq ""} {
  error "no chain link to break"
}

write_verilog $out/halite_fcmp_bypass.v
