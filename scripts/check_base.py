#!/usr/bin/env python3
"""Base of the ECO against the recorded release

Usage: check_base.py SIGNOFF_CSV NAME=REPORT_JSON ...

Each listed figure of each level's sign-off report must equal the recorded
one, to the six significant digits that the record keeps.
"""
import csv
import json
import sys

FIGURES = ("synth_cells", "cell_area_um2", "core_area_um2", "die_area_um2", "wire_length_um",
           "setup_slack_ns", "hold_slack_ns")

record_path, levels = sys.argv[1], sys.argv[2:]
if not levels:
    sys.exit("check_base: usage: check_base.py SIGNOFF_CSV NAME=REPORT_JSON ...")
recorded = {}
with open(record_path) as handle:
    for row in csv.DictReader(handle):
        recorded[(row["name"], row["figure"])] = row["value"]

# Compare each level's figures
failures = 0
for level in levels:
    name, report_path = level.split("=", 1)
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    for figure in FIGURES:
        expected = recorded.get((name, figure))
        measured = figures.get(figure)
        if expected is None or measured is None:
            print(f"check_base: FAIL {name} {figure}: recorded {expected}, measured {measured}")
            failures += 1
            continue
        same = float(f"{measured:.6g}") == float(expected)
        print(f"check_base: {'ok  ' if same else 'FAIL'} {name} {figure}: recorded {expected}, measured {measured:.6g}")
        failures += not same

print(f"check_base: {'PASS' if failures == 0 else 'FAIL'} {len(levels) * len(FIGURES) - failures} of "
      f"{len(levels) * len(FIGURES)} figures equal the record")
sys.exit(1 if failures else 0)
