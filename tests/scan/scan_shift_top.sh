#!/bin/bash
# Scan shift check of the top with its slices
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: scan_shift_top.sh DIR CHAINS SLICE_CHAINS FLOW_RECORD MODEL_FILE..." >&2
  exit 2
fi
dir=$1
chains=$2
slice_chains=$3
record=$4
shift 4
models=("$@")
here=$(dirname "$0")
root=$here/../..
top_netlist=$dir/fsr_top.v
slice_netlist=$dir/fsr_slice.v
start=$(date +%s)

# Refuse to judge without both netlists, the flow's chain record and the models
for file in "$top_netlist" "$slice_netlist" "$record" "${models[@]}"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift_top: FAIL, no file $file"
    exit 1
  fi
done

# Trace the slice chains, then the top's chains through them
echo "scan_shift_top: tracing $slice_chains chains in $slice_netlist"
rm -rf "$dir/slice" "$dir/chains.hex" "$dir/chains.txt"
trace=0
tclsh "$here/trace_chains.tcl" "$slice_netlist" fsr_slice "$slice_chains" "$dir/slice" "${models[@]}" \
  > "$dir/slice_trace.log" || trace=1
grep -E '^trace: (FAIL|PASS)' "$dir/slice_trace.log"
echo "scan_shift_top: tracing $chains chains in $top_netlist"
if [ -s "$dir/slice/chains.txt" ]; then
  tclsh "$here/trace_chains_top.tcl" "$top_netlist" "$dir/slice/chains.txt" "$record" "$chains" "$dir" \
    "${models[@]}" "$slice_netlist" | tee "$dir/trace.log" || trace=1
else
  echo "scan_shift_top: the slice trace wrote no chain list"
  trace=1
fi
traced=$(( $(date +%s) - start ))

# Shift through the chains in the simulator
echo "scan_shift_top: simulating shift mode"
simulation=0
if [ -s "$dir/chains.hex" ]; then
  "$root/tools/netlist_sim.sh" scan_shift_top_tb "$dir/sim.log" "${models[@]}" "$slice_netlist" "$top_netlist" \
    "$here/scan_shift_top_tb.sv" "+chains=$dir/chains.hex" || simulation=1
  grep -q '^SCAN SHIFT PASS' "$dir/sim.log" || simulation=1
else
  echo "scan_shift_top: the trace wrote no chain list"
  simulation=1
fi

elapsed=$(( $(date +%s) - start ))
echo "scan_shift_top: trace took $traced s, simulation $(( elapsed - traced )) s"
if [ $trace -eq 0 ] && [ $simulation -eq 0 ]; then
  echo "scan_shift_top: PASS, $chains chains of fsr_top in $elapsed s"
  exit 0
fi
echo "scan_shift_top: FAIL, trace $( [ $trace -eq 0 ] && echo passed || echo failed)," \
  "simulation $( [ $simulation -eq 0 ] && echo passed || echo failed), in $elapsed s"
exit 1
