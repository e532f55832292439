#!/bin/sh
# Formal runs behind runs/mutants_2.rst
set -e
root=$(pwd)
out=$(realpath -m "${FORMAL_DIR:-build/formal}")
mkdir -p "$out"

# copy of the MBIST controller whose table enable has lost its reset
echo "formal: mutant copy of fsr_mbist, table_enable without its reset"
sed -e 's/^module fsr_mbist (/module fsr_mbist_mutant (/' \
    -e "s/^      table_enable <= 1'b0;/      table_enable <= sequencing;/" \
    rtl/slice/fsr_mbist.sv > "$out/fsr_mbist_mutant.sv"
if cmp -s rtl/slice/fsr_mbist.sv "$out/fsr_mbist_mutant.sv"; then
  echo "formal: the mutant copy equals the RTL" >&2
  exit 1
fi

# fill in the paths of the job file
sed -e "s|@ROOT@|$root|g" -e "s|@OUT@|$out|g" tests/formal/mbist_reset.sby > "$out/mbist_reset.sby"

# a one-cycle pulse of mbist_select must show the mutant, and longer ones must not
echo "formal: mbist_select free, a difference is expected"
if sby -f -d "$out/mbist_reset_glitch" "$out/mbist_reset.sby" glitch > "$out/mbist_reset_glitch.log" 2>&1; then
  echo "formal: no difference found with mbist_select free" >&2
  exit 1
fi
grep -q "Assert failed" "$out/mbist_reset_glitch/logfile.txt"
echo "formal: difference found, trace in $out/mbist_reset_glitch/engine_0/trace.vcd"

echo "formal: mbist_select held two cycles or more, no difference expected"
sby -f -d "$out/mbist_reset_held" "$out/mbist_reset.sby" held > "$out/mbist_reset_held.log" 2>&1
grep -q "DONE (PASS" "$out/mbist_reset_held/logfile.txt"
echo "formal: no difference, proved"

# the copy of the scheduler without the drain term in core_idle hands the macros over during a drain
echo "formal: scheduler copy without the drain term, a heap walk in mbist mode is expected"
sed -e 's/ \&\& !drain_request$//' rtl/slice/fsr_slice_scheduler.sv > "$out/fsr_slice_scheduler_without_drain_term.sv"
if cmp -s rtl/slice/fsr_slice_scheduler.sv "$out/fsr_slice_scheduler_without_drain_term.sv"; then
  echo "formal: the scheduler copy equals the RTL" >&2
  exit 1
fi
sed -e "s|@ROOT@|$root|g" -e "s|@OUT@|$out|g" tests/formal/bist_entry.sby > "$out/bist_entry.sby"
sby -f -d "$out/bist_entry_without_drain_term" "$out/bist_entry.sby" without_drain_term > "$out/bist_entry_without_drain_term.log" 2>&1
grep -q "DONE (PASS" "$out/bist_entry_without_drain_term/logfile.txt"
echo "formal: reached, trace in $out/bist_entry_without_drain_term/engine_0/trace0.vcd"

# the RTL never has the macros in mbist mode while the drain is busy
echo "formal: RTL, no drain in mbist mode, a proof is expected"
sby -f -d "$out/bist_entry_mended" "$out/bist_entry.sby" mended > "$out/bist_entry_mended.log" 2>&1
grep -q "DONE (PASS" "$out/bist_entry_mended/logfile.txt"
echo "formal: proved"

# copy of the level-7 holding register whose position bit 0 is set in every cycle without a write
echo "formal: mutant copy of fsr_heap_hold, hold_position[0] set without a write"
sed -e 's/^module fsr_heap_hold #(/module fsr_heap_hold_mutant #(/' \
    -e "/^      hold_node <= write_node;/{n;s/^    end\$/    end else begin\n      hold_position[0] <= 1'b1;\n    end/}" \
    rtl/slice/fsr_heap_hold.sv > "$out/fsr_heap_hold_mutant.sv"
if ! grep -q "hold_position\[0\] <= 1'b1" "$out/fsr_heap_hold_mutant.sv"; then
  echo "formal: the hold mutant copy equals the RTL" >&2
  exit 1
fi
sed -e "s|@ROOT@|$root|g" -e "s|@OUT@|$out|g" tests/formal/heap_hold.sby > "$out/heap_hold.sby"

# run one task and hold it to the expected result
heap_task() {
  task=$1
  expected=$2
  echo "formal: heap_hold $task, $expected expected"
  sby -f -d "$out/heap_hold_$task" "$out/heap_hold.sby" "$task" > "$out/heap_hold_$task.log" 2>&1 || true
  if ! grep -q "DONE ($expected" "$out/heap_hold_$task/logfile.txt"; then
    echo "formal: heap_hold $task did not end in $expected, see $out/heap_hold_$task/logfile.txt" >&2
    exit 1
  fi
  grep "summary: " "$out/heap_hold_$task/logfile.txt" | grep -v "Elapsed\|engine_0 did not" | sed 's/^.*summary: */formal:   /'
}

# insertions reach the heap on phase 0 only
heap_task insert_reach PASS
heap_task insert_phase PASS

# so no heap write waits behind a bank read, which it does if insertions may come on either phase
heap_task parity_reach PASS
heap_task parity PASS
heap_task any_phase FAIL

# and without a wait the mutant register changes nothing that the heap reads
heap_task miter PASS
heap_task wait_allowed FAIL
