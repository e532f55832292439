#!/usr/bin/env python3
# IR drop across the hierarchy

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import textwrap

RAILS = ("VDD", "VSS")
TARGET_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
TOP_SHARE_PCT = 2.0
SLICE_SHARE_PCT = 0.4
REPORT_TOLERANCE_PCT = 0.001


class InputError(Exception):
    pass


def say(text):
    print(f"check_ir: {text}", flush=True)


def rail_files(pairs, what):
    files = {}
    for pair in pairs:
        rail, _, path = pair.partition("=")
        if rail not in RAILS or not path:
            raise InputError(f"{what} must be given as RAIL=FILE, not {pair}")
        files[rail] = path
    missing = [rail for rail in RAILS if rail not in files]
    if missing:
        raise InputError(f"no {what} for {', '.join(missing)}")
    return files


def read_voltages(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise InputError(f"{path} has no Instance and Voltage columns")
    voltages = []
    for number, row in enumerate(rows, start=2):
        try:
            voltage = float(row["Voltage"])
        except (TypeError, ValueError):
            raise InputError(f"{path} line {number}: voltage {row['Voltage']!r} is not a number")
        voltages.append((row["Instance"].replace("\\", ""), voltage))
    return voltages


# Worst drop in volts of one rail over a set of rows
def worst_drop(rail, supply, voltages):
    if rail == "VDD":
        return max(supply - voltage for _, voltage in voltages)
    return max(voltage for _, voltage in voltages)


def top_settings(path):
    names = ("ir_supply", "ir_scale", "ir_slice_power_mw")
    script = f"source {{{path}}}\nputs [list " + " ".join(f"${name}" for name in names) + "]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
        values = [float(value) for value in result.stdout.split()]
    except (OSError, subprocess.CalledProcessError, ValueError) as error:
        raise InputError(f"cannot read {', '.join(names)} from {path}: {error}")
    if len(values) != len(names):
        raise InputError(f"{path} does not set {', '.join(names)}")
    return dict(zip(names, values))


def slice_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        power_mw = float(power["figures"]["power_mw"]["value"])
        ir = report["checks"]["ir"]["figures"]
        supply = float(ir["ir_drop_mv"]["value"]) / float(ir["ir_drop_pct"]["value"]) * 100.0 / 1000.0
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        raise InputError(f"{path} gives no power or IR figures ({error})")
    basis = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    return power_mw, supply, basis


# Worst drop of each rail as a sign-off report states it, in percent at 1.00 times
def report_drops(path):
    try:
        with open(path) as handle:
            items = json.load(handle)["checks"]["ir"]["items"]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path} gives no IR items ({error})")
    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise InputError(f"{path} states no drop for {', '.join(missing)}")
    return drops


# The top's run records the hash of the slice run's report that it was given
def same_slice_run(top_path, slice_path):
    try:
        with open(top_path) as handle:
            inputs = json.load(handle)["inputs"]
        with open(slice_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise InputError(f"cannot read {error.filename}: {error.strerror}")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{top_path} lists no inputs ({error})")
    reports = {path: value for path, value in inputs.items() if path.endswith("report.json")}
    if digest not in reports.values():
        raise InputError(f"{top_path} was not run with the slice report {slice_path} (it lists {', '.join(reports) or 'none'})")


# Hold a map to its run's report, so that a cut or stale map cannot pass for the run's
def match_report(path, rail, worst_pct, stated_pct):
    with open(path, "rb") as handle:
        handle.seek(-1, 2)
        if handle.read(1) != b"\n":
            raise InputError(f"{path} does not end with a whole line")
    if abs(worst_pct - stated_pct) > REPORT_TOLERANCE_PCT:
        raise InputError(f"{path}: worst {rail} drop {worst_pct:.4f}% differs from the {stated_pct:.4f}% of its run's report")


def write_rst(path, table, top_run, slice_run, supply, notes):
    title = f"Static drop at each slice instance at {TARGET_SCALE:.2f} times peak power, runs {top_run} and {slice_run}"
    headers = ["Instance", "Rail", "Top at the instance (%)", "Slice's own worst (%)", "Sum (%)", "Sum (mV)",
               f"Margin to {TOTAL_LIMIT_PCT}% (%)", "Margin (mV)", "Result"]
    lines = [f".. Generated by scripts/check_ir.py (make ir-maps) from the sign-off runs {top_run} and {slice_run}, do not edit",
             "", f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines += ["   * - " + headers[0]] + [f"     - {header}" for header in headers[1:]]
    for instance, rail, _, top_pct, slice_pct in table:
        total = top_pct + slice_pct
        cells = [f"``{instance}``", rail, f"{top_pct:.3f}", f"{slice_pct:.3f}", f"{total:.3f}",
                 f"{total * supply * 10.0:.2f}", f"{TOTAL_LIMIT_PCT - total:.3f}", f"{(TOTAL_LIMIT_PCT - total) * supply * 10.0:.2f}",
                 "pass" if total <= TOTAL_LIMIT_PCT else "fail"]
        lines += ["   * - " + cells[0]] + [f"     - {cell}" for cell in cells[1:]]
    lines += [""] + [textwrap.fill(note, 100) for note in notes]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sum the top's and the slice's static IR drop at each slice instance.")
    parser.add_argument("--top-csv", nargs="+", required=True, metavar="RAIL=FILE")
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slice-csv", nargs="+", required=True, metavar="RAIL=FILE")
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(8)])
    parser.add_argument("--top-from-signoff", action="store_true",
                        help="the top maps come from a sign-off run, at 1.00 times peak with each slice at its own run's power")
    parser.add_argument("--top-report", help="the top's sign-off report.json; each map must then agree with its run's report")
    parser.add_argument("--rst", help="also write the table as reStructuredText")
    parser.add_argument("--top-run", default="the top's run", help="record name of the top's run, for the table's title")
    parser.add_argument("--slice-run", default="the slice's run", help="record name of the slice's run")
    arguments = parser.parse_args()

    # Read the power that each input was computed at
    try:
        top_files = rail_files(arguments.top_csv, "top drop map")
        slice_files = rail_files(arguments.slice_csv, "slice drop map")
        settings = top_settings(arguments.top_settings)
        peak_mw, slice_supply, basis = slice_report(arguments.slice_report)
        if arguments.top_report:
            stated = {"top": report_drops(arguments.top_report), "slice": report_drops(arguments.slice_report)}
            same_slice_run(arguments.top_report, arguments.slice_report)
    except InputError as error:
        say(f"FAIL, {error}")
        return 1
    top_supply = settings["ir_supply"]
    assumed_mw = settings["ir_slice_power_mw"]
    top_scale = settings["ir_scale"]
    if arguments.top_from_signoff:
        assumed_mw = peak_mw
        top_scale = 1.0
    say(f"slice input: {arguments.slice_report}, {basis or f'{peak_mw:.2f} mW'}, supply {slice_supply:.3f} V, 1.00 times peak")
    say(f"top input: slices at {assumed_mw:.1f} mW times {top_scale:.2f}, supply {top_supply:.3f} V")

    # Scale both levels to 1.25 times the peak power
    # Where the slice's own run draws more than the top's run assumed, the whole top drop is raised by that
    # ratio. This overstates the top's own cells, which draw a few percent of the current. No credit is taken
    # for a slice that draws less.
    slice_factor = TARGET_SCALE
    top_factor = TARGET_SCALE / top_scale * max(1.0, peak_mw / assumed_mw)
    say(f"scale factors to {TARGET_SCALE:.2f} times peak: top {top_factor:.3f}, slice {slice_factor:.3f}")

    # Find the worst drop of each rail at each slice instance and inside the slice
    table = []
    try:
        for rail in RAILS:
            slice_rows = read_voltages(slice_files[rail])
            slice_pct = worst_drop(rail, slice_supply, slice_rows) / slice_supply * 100.0
            say(f"{rail}: {len(slice_rows)} slice rows, worst {slice_pct:.3f}% at 1.00 times")
            top_rows = read_voltages(top_files[rail])
            if arguments.top_report:
                match_report(slice_files[rail], rail, slice_pct, stated["slice"][rail])
                top_worst = worst_drop(rail, top_supply, top_rows) / top_supply * 100.0
                match_report(top_files[rail], rail, top_worst, stated["top"][rail])
                say(f"{rail}: both maps agree with their runs' reports, top worst {top_worst:.3f}% at 1.00 times")
            for instance in arguments.instances:
                rows = [row for row in top_rows if row[0] == instance]
                if not rows:
                    raise InputError(f"{top_files[rail]} has no row for {instance}")
                top_pct = worst_drop(rail, top_supply, rows) / top_supply * 100.0
                table.append((instance, rail, top_pct, top_pct * top_factor, slice_pct * slice_factor))
    except InputError as error:
        say(f"FAIL, {error}")
        return 1

    # Print the sum at each instance and judge it
    print(f"{'instance':10} {'rail':4} {'top run %':>9} {'top %':>7} {'slice %':>7} {'sum %':>7}  result")
    failures = 0
    flags = 0
    for instance, rail, top_run, top_pct, slice_pct in table:
        total = top_pct + slice_pct
        notes = []
        if total > TOTAL_LIMIT_PCT:
            failures += 1
            notes.append(f"FAIL over {TOTAL_LIMIT_PCT}%")
        if top_pct / TARGET_SCALE > TOP_SHARE_PCT:
            flags += 1
            notes.append(f"top over its {TOP_SHARE_PCT}% share")
        if slice_pct / TARGET_SCALE > SLICE_SHARE_PCT:
            flags += 1
            notes.append(f"slice over its {SLICE_SHARE_PCT}% share")
        print(f"{instance:10} {rail:4} {top_run:9.3f} {top_pct:7.3f} {slice_pct:7.3f} {total:7.3f}  {', '.join(notes) or 'pass'}")
    worst = max(table, key=lambda row: row[3] + row[4])
    say(f"worst sum {worst[3] + worst[4]:.3f}% at {worst[0]} {worst[1]}, limit {TOTAL_LIMIT_PCT}% at {TARGET_SCALE:.2f} times peak")
    if flags:
        say(f"{flags} shares over their part of the budget at 1.00 times")
    if arguments.rst:
        least = TOTAL_LIMIT_PCT - worst[3] - worst[4]
        notes = [f"Both runs were made at 1.00 times the peak workload's power, each slice at {peak_mw:.2f} mW, and "
                 f"every drop is scaled by {TARGET_SCALE:.2f}, because static drop is linear in the current. "
                 f"Percentages are of the {top_supply:.2f} V supply. The worst sum is {worst[3] + worst[4]:.3f}% at "
                 f"``{worst[0]}`` {worst[1]}, which leaves the least margin, {least:.3f}% or {least * top_supply * 10.0:.2f} mV."]
        write_rst(arguments.rst, table, arguments.top_run, arguments.slice_run, top_supply, notes)
        say(f"wrote {arguments.rst}")
    if failures:
        say(f"FAIL, {failures} of {len(table)} instance rails over {TOTAL_LIMIT_PCT}%")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
