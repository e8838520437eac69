#!/bin/bash
# Window densities of the final GDS over the L, and of a copy without Metal2 fill, on which it must fail
set -uo pipefail

gds=${FINAL_GDS:-build/halite_fcmp/final.gds}
out=${CHECKS_OUT:-build/checks}/density
python=${PYTHON_EXE:-python3}

fail() {
  echo "DENSITY-CHECK FAIL: $*"
  exit 1
}

mkdir -p $out
rm -f $out/*.log $out/damaged.gds
[ -f "$gds" ] || fail "no GDS $gds"

# Final GDS
$python scripts/density_windows.py "$gds" > $out/final.log 2>&1
final_status=$?
cat $out/final.log

# Damaged copy: every Metal2 fill shape removed
$python - "$gds" $out/damaged.gds > $out/damage.log 2>&1 <<'PYTHON' || { cat $out/damage.log; fail "the damaged copy was not written"; }
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
index = layout.find_layer(10, 22)
if index is None:
    sys.exit("no Metal2 fill layer")
for cell in layout.each_cell():
    cell.shapes(index).clear()
layout.write(sys.argv[2])
PYTHON
$python scripts/density_windows.py $out/damaged.gds --layers Metal2 > $out/damaged.log 2>&1
damaged_status=$?
echo "damaged copy (Metal2 fill removed):"
cat $out/damaged.log

[ $final_status -eq 0 ] && grep -q '^DENSITY [0-9]* passed, 0 failed' $out/final.log || fail "see $out/final.log"
[ $damaged_status -eq 1 ] && grep -q '^FAIL Metal2' $out/damaged.log || fail "the damaged copy was not caught (see $out/damaged.log)"
echo "DENSITY-CHECK PASS"
