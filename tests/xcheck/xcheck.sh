#!/bin/bash
# Reset X check of one netlist
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: xcheck.sh BENCH DIR SOURCE..." >&2
  exit 2
fi
bench=$1
dir=$2
shift 2
here=$(dirname "$0")
root=$here/../..
start=$(date +%s)

# Refuse to judge without every netlist and model
for source in "$@"; do
  if [ ! -s "$source" ]; then
    echo "xcheck: FAIL, no file $source"
    exit 1
  fi
done

echo "xcheck: running $bench, log in $dir/sim.log"
status=0
"$root/tools/netlist_sim.sh" "$bench" "$dir/sim.log" "$@" "$here/$bench.sv" || status=1
grep -q '^XCHECK PASS' "$dir/sim.log" || status=1

elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo "xcheck: PASS, $bench in $elapsed s"
else
  echo "xcheck: FAIL, $bench in $elapsed s (log $dir/sim.log)"
fi
exit $status
