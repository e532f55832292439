#!/bin/bash
# Synthesis of one level
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: synth.sh TOP OUT_DIR SDC RTL_FILE..." >&2
  exit 2
fi

top=$1
out=$2
sdc=$3
shift 3
tools=$(dirname "$0")

mkdir -p "$out"
rm -f "$out/$top.v"
echo "synth: $top, $# RTL files, constraints $sdc, ${SYNTH_THREADS:-4} threads"

# Run, keeping the whole log
status=0
${SYNTH:-gatesyn} "$tools/synth_$top.tcl" "$out" "$sdc" "$@" > "$out/synth.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -20 "$out/synth.log"
  echo "synth: $top FAIL (exit $status, see $out/synth.log)"
  exit $status
fi

# Keep the verdicts, warnings and errors
grep -E '^(ERROR|Warning)|FLOW-04[0-2]|PROOF-001' "$out/synth.log" > "$out/excerpt.txt" || true
cat "$out/excerpt.txt"
cat "$out/counts.txt"
echo "synth: $top done, netlist $out/$top.v"
