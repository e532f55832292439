#!/bin/bash
# Equivalence of a synthesized level against its RTL
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: equiv.sh TOP SYNTH_DIR WORK_DIR RTL_FILE..." >&2
  exit 2
fi

top=$1
synth=$(readlink -f "$2")
work=$3
shift 3
rtl=("$@")
threads=${EQUIV_THREADS:-4}

# Run in the real folder, with every input one folder below it
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
mapfile -t libraries < "$synth/libraries.txt"
lib_args=()
for library in "${libraries[@]}"; do
  lib_args+=(--lib "$library")
done

# Scan is compared in functional mode once the chains are stitched
netlist=$synth/$top.v
remove=()
constants=""
if grep -q 'SDFH' "$netlist"; then
  echo "equiv: scan cells found, holding scan_en and test_mode at 0"
  remove=(--remove-port scan_out)
  constants="constants: {scan_en: 0, test_mode: 0}"
  # Turn scan_out into an inner wire of the netlist copy
  python3 - "$netlist" "$work/in/$top.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = ", ".join(p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out")
text = text[:head.start(1)] + ports + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[[^]]*\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
else
  cp "$netlist" "$work/in/$top.v"
fi
cp -r "$synth/stages" "$work/in/stages"

echo "equiv: writing the reference of $top"
${SYNTH:-gatesyn} ref --top "$top" "${lib_args[@]}" "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# List every clock
clocks=$(grep -Eo '^ *input +(wire +|logic +)?(clk|wrck|tck)\b' "$work/in/ref.v" | awk '{print $NF}' | sort -u | paste -sd, -)
clocks=${clocks:-clk}

libs_yaml=$(printf "'%s', " "${libraries[@]}")
cd "$work"

# Write the job for one golden_x setting and prove
prove() {
  cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$top.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: $1
coarse_cells: true
clock: [$clocks]
control_rule: off
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: 3600
$constants
JOB
  echo "equiv: proving $top, clocks $clocks, golden_x $1"
  ${EQUIV:-eqcheck} --config job.yaml
}

status=0
prove free || status=$?

# Retry with the RTL's x as any value, where the findings name x, undriven nets or case pragmas
if [ $status -eq 1 ] && grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  echo "equiv: not equal with golden_x free, and the reference holds x; trying dont_care"
  status=0
  prove dont_care || status=$?
fi

case $status in
  0) echo "equiv: $top PASS" ;;
  1) echo "equiv: $top FAIL, not equivalent (see $work/eqcheck.log)" ;;
  *) echo "equiv: $top FAIL, no verdict (exit $status, see $work/eqcheck.log)" ;;
esac
exit $status
