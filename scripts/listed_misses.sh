#!/bin/bash
# Judges one bench run against a list of its known failures (listed misses).
# Usage: listed_misses.sh LOG RUN LIST
# LIST holds lines of "RUN<tab>message", comments after '#'. The run reads PASS on BENCH PASS with nothing listed,
# MISS when its failures are exactly the listed ones and the bench counted that many, and FAIL otherwise, also when
# the log, the list or the bench's closing line is missing. Exit status 0 for PASS and MISS, 1 for FAIL.
set -u
log=$1 run=$2 list=$3
[ -f "$list" ] || { echo "FAIL $run: list of misses $list is missing"; exit 1; }
[ -s "$log" ] || { echo "FAIL $run: log $log is missing or empty"; exit 1; }
listed=$(grep -v '^#' "$list" | grep -v '^$' | awk -F '\t' -v run="$run" '$1 == run { print $2 }' | sort)
seen=$(sed -n 's/^BENCH FAIL at [0-9.]* [a-z]*s: //p' "$log" | sort)
if grep -q '^BENCH PASS' "$log"; then
  if [ -n "$listed" ]; then
    echo "FAIL $run: passes, but misses are listed for it"; exit 1
  fi
  echo "PASS $run"; exit 0
fi
count=$(sed -n 's/^BENCH FAIL with \([0-9]*\) failures*$/\1/p' "$log")
if [ -z "$count" ]; then
  echo "FAIL $run: the bench did not end with its count of failures"; grep -m5 'BENCH FAIL' "$log"; exit 1
fi
if [ -n "$listed" ] && [ "$seen" = "$listed" ] && [ "$count" -eq "$(printf '%s\n' "$listed" | wc -l)" ]; then
  echo "MISS $run (listed):"; sed 's/^/  /' <<< "$listed"; exit 0
fi
echo "FAIL $run"; grep -m5 'BENCH FAIL' "$log"
[ -z "$listed" ] || { echo "  listed:"; sed 's/^/  /' <<< "$listed"; }
exit 1
