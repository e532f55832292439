#!/bin/bash
# Four-state netlist simulation
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: netlist_sim.sh TOP LOG SOURCE_OR_PLUSARG..." >&2
  exit 2
fi

top=$1
log=$2
shift 2
threads=${SIM_THREADS:-2}

# Turn off the specify blocks of the cell models, for zero delay and no timing checks
mkdir -p "$(dirname "$log")"
${SIM:-poppy sim} --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "netlist_sim: $top ended with exit code $status (log $log)"
fi
exit "$status"
