#!/usr/bin/env python3
# Share of flops behind a clock gate

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
# Clock tree cells with one input, traced through on the way back to a gate
BUFFER = re.compile(r"^(BUF|HB\d|CKINV|INV)")
DECLARATION = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "wand", "wor"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(rf"^assign\s+({NAME}(?:\s*\[\d+\])?)\s*=\s*({NAME}(?:\s*\[\d+\])?|\d*'[bdh][0-9a-fA-FxXzZ_]+)$")


def say(text):
    print(f"clock_gating_share: {text}", flush=True)


def net_name(text):
    return re.sub(r"\s+", "", text)


# Read the instances of a flat netlist as (master, name, {pin: net})
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise ValueError("no module")

    instances = []
    aliases = {}
    for body in modules:
        header, _, body = body.partition(";")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATION:
                continue
            if keyword == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ValueError(f"unparsed assign: {statement[:80]}")
                if "'" not in match.group(2):
                    aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
            if connections.strip() and not pins:
                raise ValueError(f"instance {name} has connections by order, which are not read")
            instances.append((master, name.strip(), pins))
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description="Count the flops whose clock comes from a clock gate.")
    parser.add_argument("netlist", help="flat Verilog netlist, synthesized or routed")
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        say(f"FAIL, cannot read {arguments.netlist}: {error}")
        return 1
    say(f"{arguments.netlist}: {len(instances)} instances")

    # map each net to the cell output that drives it
    drivers = {}
    for master, name, pins in instances:
        if GATE.match(master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", None)
        elif BUFFER.match(master):
            inputs = [net for pin, net in pins.items() if pin == "A"]
            outputs = [net for pin, net in pins.items() if pin in ("Y", "Z")]
            if len(inputs) == 1 and len(outputs) == 1:
                drivers[outputs[0]] = ("buffer", inputs[0])

    # follow a clock net back through buffers and plain assigns to a gate
    def gated(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            kind, source = drivers.get(net, (None, None))
            if kind == "gate":
                return True
            if kind != "buffer":
                return False
            net = source
        return False

    flops = 0
    gated_flops = 0
    for master, name, pins in instances:
        if not FLOP.match(master):
            continue
        clock = pins.get("CLK")
        if clock is None:
            say(f"FAIL, flop {name} ({master}) has no CLK pin")
            return 1
        flops += 1
        if gated(clock):
            gated_flops += 1
    gates = sum(1 for master, _, _ in instances if GATE.match(master))

    if flops == 0:
        say(f"FAIL, no flops (DFF*, SDF*) in {arguments.netlist}")
        return 1
    share = 100.0 * gated_flops / flops
    print(f"{'flops':14} {flops:8d}")
    print(f"{'clock_gates':14} {gates:8d}")
    print(f"{'gated_flops':14} {gated_flops:8d}")
    print(f"{'share':14} {share:7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
