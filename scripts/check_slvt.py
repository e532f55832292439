#!/usr/bin/env python3
# SLVT share at each level

import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def say(text):
    print(f"check_slvt: {text}", flush=True)


# List the master of every instance in a DEF's COMPONENTS section
def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return masters
            elif inside and words[0] == "-" and len(words) > 2:
                masters.append(words[2])
    raise ValueError("no complete COMPONENTS section")


# List the master of every instance in a flat Verilog netlist
def verilog_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    if not masters:
        raise ValueError("no instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of cells at each level to its limit.")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "NETLIST"),
                        help="a level and its netlists, latest stage first; the first that exists is read")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'level':10} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7}  netlist")
    for name, *candidates in arguments.level:
        netlist = next((path for path in candidates if os.path.exists(path)), None)
        if netlist is None:
            say(f"FAIL, {name}: none of {', '.join(candidates)} exists")
            failures += 1
            continue

        # Count the kit's logic cells by flavour, without taps, fillers and decaps
        try:
            masters = def_masters(netlist) if netlist.endswith(".def") else verilog_masters(netlist)
        except (OSError, ValueError) as error:
            say(f"FAIL, {name}: cannot read {netlist}: {error}")
            failures += 1
            continue
        counts = {"L": 0, "R": 0, "SL": 0}
        for master in masters:
            match = FLAVOUR.search(master)
            if match and not PHYSICAL.match(master):
                counts[match.group(1)] += 1
        cells = sum(counts.values())
        if cells == 0:
            say(f"FAIL, {name}: {netlist} holds no kit cells")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / cells
        print(f"{name:10} {cells:7d} {counts['L']:7d} {counts['R']:7d} {counts['SL']:7d} {share:7.2f}  {netlist}")
        if share > SLVT_LIMIT_PCT:
            say(f"FAIL, {name}: SLVT is {share:.2f}% of cells, over {SLVT_LIMIT_PCT}%")
            failures += 1

    if failures:
        say(f"FAIL, {failures} levels")
        return 1
    say(f"PASS, SLVT at most {SLVT_LIMIT_PCT}% of cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
