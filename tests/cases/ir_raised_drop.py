#!/usr/bin/env python3
# Drop map with a raised drop

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an IR voltage map and set the drop of some rows.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--percent", type=float, required=True, help="drop to set, in percent of the supply")
    parser.add_argument("--instance", help="set only this instance's rows; every row without it")
    arguments = parser.parse_args()

    # Give the chosen rows the drop asked for
    drop = arguments.supply * arguments.percent / 100.0
    voltage = arguments.supply - drop if arguments.rail == "VDD" else drop
    changed = 0
    with open(arguments.source, newline="") as source, open(arguments.output, "w", newline="") as output:
        reader = csv.DictReader(source)
        writer = csv.DictWriter(output, fieldnames=reader.fieldnames, lineterminator="\n")
        writer.writeheader()
        for row in reader:
            if arguments.instance is None or row["Instance"] == arguments.instance:
                row["Voltage"] = f"{voltage:.6f}"
                changed += 1
            writer.writerow(row)

    # Refuse to write a copy that changes nothing
    target = arguments.instance or "every instance"
    print(f"ir_raised_drop: {arguments.output}, {changed} rows of {target} at {arguments.percent}% drop")
    if changed == 0:
        print(f"ir_raised_drop: {arguments.source} has no row for {target}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
