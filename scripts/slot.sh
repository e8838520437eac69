#!/bin/bash
# Runs a command while it holds one of N slots in a folder, so that at most N commands given the same folder run at
# once; the others wait, trying every 10 seconds. The command's exit status is this script's. A slot is a lock file
# taken with flock, so a command that was killed frees its slot.
# Usage: scripts/slot.sh FOLDER N COMMAND [ARGUMENT...]
set -u
if [ $# -lt 3 ] || ! [[ $2 =~ ^[1-9][0-9]*$ ]]; then
  echo "slot.sh: usage: slot.sh FOLDER N COMMAND [ARGUMENT...], N a whole number from 1" >&2
  exit 2
fi
folder=$1
slots=$2
shift 2
command -v flock > /dev/null || { echo "slot.sh: flock is missing" >&2; exit 2; }
mkdir -p "$folder" || exit 2
while true; do
  for slot in $(seq 1 "$slots"); do
    exec {lock}> "$folder/slot$slot"
    if flock -n "$lock"; then
      "$@"
      status=$?
      exec {lock}>&-
      exit $status
    fi
    exec {lock}>&-
  done
  sleep 10
done
