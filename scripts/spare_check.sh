#!/bin/bash
# Spare budget of the placed database, and of a damaged copy on which it must fail
set -uo pipefail

placed_db=${PLACED_DB:-build/halite_fcmp/3_place.odb}
out=${CHECKS_OUT:-build/checks}/spare

fail() {
  echo "SPARE-CHECK FAIL: $*"
  exit 1
}

mkdir -p $out
rm -f $out/*.log $out/damaged.odb
[ -f "$placed_db" ] || fail "no placed database $placed_db"

# Placed database
PLACED_DB=$placed_db openroad -no_init -exit scripts/spare_check.tcl > $out/placed.log 2>&1
placed_status=$?
grep -E '^(PASS|FAIL|SPARES|       )' $out/placed.log
[ $placed_status -eq 0 ] || grep -E 'ERROR|Error' $out/placed.log | head -5

# Damaged copy: the groups by the offset register removed and one fabric spare flop out of its chain
PLACED_DB=$placed_db DAMAGED_DB=$out/damaged.odb openroad -no_init -exit scripts/spare_check_bad_input.tcl \
  > $out/damage.log 2>&1 || { tail -5 $out/damage.log; fail "the damaged copy was not written"; }
PLACED_DB=$out/damaged.odb openroad -no_init -exit scripts/spare_check.tcl > $out/damaged.log 2>&1
damaged_status=$?
echo "damaged copy ($(grep -E '^(removed|disconnected)' $out/damage.log | paste -sd, - | sed 's/,/, /')):"
grep -E '^(FAIL|SPARES)' $out/damaged.log

[ $placed_status -eq 0 ] && grep -q '^SPARES [0-9]* passed, 0 failed' $out/placed.log \
  || fail "see $out/placed.log"
[ $damaged_status -eq 1 ] && grep -q '^SPARES [0-9]* passed, [1-9][0-9]* failed' $out/damaged.log \
  || fail "the damaged copy was not caught (see $out/damaged.log)"
echo "SPARE-CHECK PASS"
