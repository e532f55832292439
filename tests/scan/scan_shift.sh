#!/bin/bash
# Scan shift check of one netlist
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: scan_shift.sh DIR TOP CHAINS MODEL_FILE..." >&2
  exit 2
fi
dir=$1
top=$2
chains=$3
shift 3
models=("$@")
here=$(dirname "$0")
root=$here/../..
netlist=$dir/$top.v
start=$(date +%s)

# Refuse to judge without a netlist or models
if [ ! -s "$netlist" ]; then
  echo "scan_shift: FAIL, no netlist $netlist"
  exit 1
fi
for model in "${models[@]}"; do
  if [ ! -s "$model" ]; then
    echo "scan_shift: FAIL, no model file $model"
    exit 1
  fi
done

# Trace the chains from the netlist
echo "scan_shift: tracing $chains chains in $netlist"
rm -f "$dir/chains.hex" "$dir/chains.txt"
trace=0
tclsh "$here/trace_chains.tcl" "$netlist" "$top" "$chains" "$dir" "${models[@]}" | tee "$dir/trace.log" || trace=1

# Shift through them in the simulator
echo "scan_shift: simulating shift mode"
simulation=0
if [ -s "$dir/chains.hex" ]; then
  "$root/tools/netlist_sim.sh" scan_shift_tb "$dir/sim.log" "${models[@]}" "$netlist" \
    "$here/scan_shift_tb.sv" "+chains=$dir/chains.hex" || simulation=1
  grep -q '^SCAN SHIFT PASS' "$dir/sim.log" || simulation=1
else
  echo "scan_shift: the trace wrote no chain list"
  simulation=1
fi

elapsed=$(( $(date +%s) - start ))
if [ $trace -eq 0 ] && [ $simulation -eq 0 ]; then
  echo "scan_shift: PASS, $chains chains of $top in $elapsed s"
  exit 0
fi
echo "scan_shift: FAIL, trace $( [ $trace -eq 0 ] && echo passed || echo failed)," \
  "simulation $( [ $simulation -eq 0 ] && echo passed || echo failed), in $elapsed s"
exit 1
