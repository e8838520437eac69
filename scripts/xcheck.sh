#!/bin/bash
# Four-state simulation of the RTL, and of a copy with one reset removed
set -uo pipefail

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Design and output folder, revision A's unless given
design=${XCHECK_JSON:-designs/halite_fcmp.json}
out=${XCHECK_DIR:-build/checks/xcheck}
cells=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "no file list in $design"

# The kit's cell models clock through the delayed signals of their timing checks, which Icarus drives only
# from version 13 on. With 12 every clock gate's output stays unknown.
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is ${version:-missing}"

mkdir -p $out/no_reset
rm -f $out/*.log $out/*.vvp

# Copy without the reset of code_output's frame queue count
code_output=$(printf '%s\n' $rtl | grep -E '(^|/)code_output\.sv$')
[ "$(echo $code_output | wc -w)" -eq 1 ] || fail "$design does not list exactly one code_output.sv"
cp $rtl $out/no_reset/
sed -i "/queue_count <= 2'd0;/d" $out/no_reset/code_output.sv
changed=$(diff $code_output $out/no_reset/code_output.sv | grep -c '^<')
[ "$changed" -eq 1 ] || fail "the reset of queue_count was not found in $code_output"
no_reset_rtl=$(for file in $rtl; do echo $out/no_reset/$(basename $file); done)

# Both simulations run side by side
# Bench defines are given without -D (BEATS_PER_ROW=512), plusargs as vvp takes them
defines=$(for define in ${XCHECK_DEFINES:-}; do echo -n " -D$define"; done)
plusargs=${XCHECK_PLUSARGS:-}

simulate() {
  local name=$1
  shift
  iverilog -g2012 -DFUNCTIONAL $defines -s xcheck_tb -o $out/$name.vvp \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    "$@" tests/xcheck/xcheck_tb.sv > $out/$name.build.log 2>&1 \
    || { grep -iv 'sorry' $out/$name.build.log | head -5 > $out/$name.log; return; }
  timeout 300 vvp -n $out/$name.vvp $plusargs > $out/$name.log 2>&1 \
    || echo "vvp stopped with status $?" >> $out/$name.log
}

simulate rtl $rtl &
simulate no_reset $no_reset_rtl &
wait

# A simulation that Icarus can't build fails the check
for name in rtl no_reset; do
  if [ ! -s $out/$name.vvp ]; then
    grep -i -m 5 ' error' $out/$name.build.log
    fail "Icarus could not build the $name simulation (see $out/$name.build.log)"
  fi
done

# Constructs of the RTL that Icarus takes only in part
rtl_dir=$(dirname $code_output)
sed -n "s|^\($rtl_dir/[^:]*\):[0-9]*: sorry: \([^(]*[^ (]\) *(.*|\2 (\1)|p" $out/rtl.build.log | sort | uniq -c \
  | sed 's/^ */icarus: /'

# Results
# The RTL's own assertions fire on unknown state before the resets, which we only count. Any assertion
# after both resets are released fails the check. The copy without a reset must fail in the bench itself.
assertions() {
  local before
  local after
  before=$(sed '/^XCHECK both resets released/q' $1 | grep -c '^ERROR')
  after=$(sed -n '/^XCHECK both resets released/,$p' $1 | grep -c '^ERROR')
  echo "RTL assertion messages: $before before the resets were released, $after after"
  [ "$after" -eq 0 ]
}

echo "RTL:"
grep -E '^(rst_|resets|STATUS|XCHECK)' $out/rtl.log | head -30
rtl_ok=0
if assertions $out/rtl.log && [ "$(grep '^XCHECK' $out/rtl.log | tail -1)" = "XCHECK PASS" ] \
   && ! grep -q '^XCHECK FAIL' $out/rtl.log; then
  rtl_ok=1
fi

echo "RTL without the reset of code_output's queue_count:"
grep '^XCHECK' $out/no_reset.log | head -4
grep '^XCHECK' $out/no_reset.log | tail -2
no_reset_failed=0
if grep -q '^XCHECK FAIL: [0-9]' $out/no_reset.log; then
  no_reset_failed=1
fi

[ $rtl_ok -eq 1 ] || fail "an output of the RTL is unknown after reset (see $out/rtl.log)"
[ $no_reset_failed -eq 1 ] || fail "the copy without a reset was not caught (see $out/no_reset.log)"
echo "XCHECK PASS: every control output is known after the resets, and a missing reset is caught"
