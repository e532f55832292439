#!/usr/bin/env python3
"""Base of the ECO against the released figures

Usage: check_base.py FIGURES_CSV NAME=REPORT_JSON ...

FIGURES_CSV holds the figures of the release run as its record prints them:
name, figure, value, and the scale and decimals of the printed value. Each
level's sign-off report must give the same printed value for every row.
"""
import csv
import json
import sys

record_path, levels = sys.argv[1], sys.argv[2:]
if not levels:
    sys.exit("check_base: usage: check_base.py FIGURES_CSV NAME=REPORT_JSON ...")
rows = []
with open(record_path) as handle:
    for row in csv.DictReader(handle):
        rows.append(row)

# Compare each level's figures, rounded as the record prints them
failures = 0
compared = 0
for level in levels:
    name, report_path = level.split("=", 1)
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    wanted = [row for row in rows if row["name"] == name]
    if not wanted:
        print(f"check_base: FAIL {name}: no recorded figures")
        failures += 1
    for row in wanted:
        compared += 1
        measured = figures.get(row["figure"])
        if measured is None:
            print(f"check_base: FAIL {name} {row['figure']}: not in {report_path}")
            failures += 1
            continue
        printed = round(measured * float(row["scale"]), int(row["digits"]))
        same = printed == float(row["value"])
        print(f"check_base: {'ok  ' if same else 'FAIL'} {name} {row['figure']}: recorded {row['value']}, "
              f"measured {printed:g} ({measured})")
        failures += not same

print(f"check_base: {'PASS' if failures == 0 else 'FAIL'} {compared - failures} of {compared} figures equal the record")
sys.exit(1 if failures else 0)
