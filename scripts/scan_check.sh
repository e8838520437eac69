#!/bin/bash
# Scan shift simulation of the placed netlist, and of a copy with one chain link broken
set -uo pipefail

placed_db=${PLACED_DB:-build/halite_fcmp/3_place.odb}
chain_report=${SCAN_REPORT:-build/halite_fcmp/reports/scan_chains.txt}
out=${CHECKS_OUT:-build/checks}/scan
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "SCAN-CHECK FAIL: $*"
  exit 1
}

# The kit's cell models clock through the delayed signals of their timing checks, which Icarus drives only
# from version 13 on. With 12 no flop of the netlist ever takes a clock edge.
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is ${version:-missing}"

mkdir -p $out
rm -f $out/*.log $out/*.vvp

# Netlists
[ -f "$placed_db" ] || fail "no placed database $placed_db"
PLACED_DB=$placed_db SCAN_DIR=$out openroad -no_init -exit scripts/scan_netlist.tcl > $out/netlist.log 2>&1 \
  || { tail -5 $out/netlist.log; fail "netlists not written"; }
grep '^bypassed' $out/netlist.log

# Cell models with a clock-to-Q delay
# In a zero-delay simulation a flop behind a clock buffer or gate sees its edge some delta cycles late, and
# can take its neighbour's new Q and lose a bit. On the clock tree database four chains came out up to eight
# flops short that way. 100 ps on every flop and latch output keeps each shift to one stage. The kit's file
# stays as it is and the copy lives under build/.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $cells/sg13g2_stdcell.v > $out/cells_q_delay.v
delayed=$(grep -c 'buf #0.1 (Q' $out/cells_q_delay.v)
[ "$delayed" -ge 20 ] || fail "only $delayed flop outputs delayed in the cell models"

# Chain lengths
[ -f "$chain_report" ] || fail "no scan report $chain_report"
lengths=$(awk '/^chain [0-7] / {printf "+length%d=%d ", $2, $4}' "$chain_report")
[ "$(wc -w <<< "$lengths")" -eq 8 ] || fail "$chain_report does not give eight chains"
echo "lengths from $chain_report: $lengths"

# Both simulations run side by side
simulate() {
  local name=$1
  iverilog -g2012 -DFUNCTIONAL -s scan_tb -o $out/$name.vvp \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $out/cells_q_delay.v $cells/sg13g2_udp.v \
    $out/halite_fcmp_$name.v tests/scan/scan_tb.sv > $out/$name.build.log 2>&1 \
    || { grep -iv 'sorry: ifnone' $out/$name.build.log | head -5 > $out/$name.log; return; }
  timeout 300 vvp -n $out/$name.vvp $lengths > $out/$name.log 2>&1 || echo "vvp stopped with status $?" >> $out/$name.log
}

simulate placed &
simulate bypass &
wait

# Results
# The placed netlist must pass every chain. The broken copy must fail in the bench itself, so a build
# error or a crash there does not count as the check failing.
echo "placed netlist:"
grep -E '^(PASS|FAIL|     )' $out/placed.log
placed_ok=0
if [ "$(grep '^SCAN ' $out/placed.log | tail -1)" = "SCAN PASS" ] && ! grep -q '^FAIL' $out/placed.log; then
  placed_ok=1
fi

echo "netlist with one link broken:"
grep -E '^(FAIL|     )' $out/bypass.log
bypass_failed=0
if grep -q '^SCAN FAIL: [0-9]' $out/bypass.log && [ "$(grep -c '^FAIL chain' $out/bypass.log)" -ge 1 ]; then
  bypass_failed=1
fi

[ $placed_ok -eq 1 ] || { tail -3 $out/placed.log; fail "the placed netlist does not shift through every chain (see $out/placed.log)"; }
[ $bypass_failed -eq 1 ] || fail "the broken netlist was not caught (see $out/bypass.log)"
echo "SCAN-CHECK PASS: eight chains shift on their own clocks, and a broken link is caught"
