#!/usr/bin/env python3
# Power by cell class
import argparse
import csv
import re
import sys

CLASSES = [
    "macros", "flops", "clock gates", "clock buffers", "hold cells", "repair buffers", "other logic", "fill and taps"
]


def classify(instance, cell):
    if not re.search(r"_ASAP7_75t_(L|R|SL)$", cell):
        return "macros"
    if re.match(r"(DECAP|FILLER|TAPCELL)", cell):
        return "fill and taps"
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf"):
        return "clock buffers"
    if instance.startswith("hold"):
        return "hold cells"
    if instance.startswith("rebuffer"):
        return "repair buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="Sum a power instance table by cell class")
    parser.add_argument("table", help="instance table with instance, cell and total_w columns")
    parser.add_argument("--name", default="", help="name printed on each line")
    args = parser.parse_args()

    # Read the table
    try:
        handle = open(args.table, newline="")
    except OSError as error:
        sys.exit(f"power_by_class: FAIL, cannot read {args.table}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"power_by_class: FAIL, {args.table} lacks the columns {', '.join(sorted(missing))}")
        counts = dict.fromkeys(CLASSES, 0)
        watts = dict.fromkeys(CLASSES, 0.0)
        for line, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_by_class: FAIL, {args.table}:{line}: no power in '{row['total_w']}'")
            kind = classify(row["instance"], row["cell"])
            counts[kind] += 1
            watts[kind] += total

    # Refuse a table without standard cells
    logic = [kind for kind in CLASSES if kind not in ("macros", "fill and taps")]
    cells = sum(counts[kind] for kind in logic)
    if cells == 0:
        sys.exit(f"power_by_class: FAIL, {args.table} holds no standard cells")

    # Print each class, then the standard cells together
    prefix = f"{args.name}: " if args.name else ""
    for kind in CLASSES:
        print(f"power_by_class: {prefix}{kind:15s} {counts[kind]:7d} cells {watts[kind] * 1e3:8.3f} mW")
    standard = sum(watts[kind] for kind in CLASSES if kind != "macros")
    print(f"power_by_class: {prefix}{'standard cells':15s} {cells:7d} cells {standard * 1e3:8.3f} mW, fill and taps aside")


if __name__ == "__main__":
    main()
