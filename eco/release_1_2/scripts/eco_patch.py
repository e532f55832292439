#!/usr/bin/env python3
# Functional patch between two syntheses

import argparse
import gzip
import hashlib
import random
import re
import sys

PATTERN_BITS = 1 << 16


def say(text):
    print(f"eco_patch: {text}", flush=True)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: pin directions, output functions and the sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(
                re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth:
                    brace = re.compile(r"[{}]").search(body, pin_end)
                    pin_depth += 1 if brace.group(0) == "{" else -1
                    pin_end = brace.end()
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


# Macro pins from the LEF: direction and bus width
def read_lef_pins(path):
    pins = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            base = re.sub(r"\[\d+\]$", "", pin)
            index = re.search(r"\[(\d+)\]$", pin)
            entry = pins[macro].setdefault(base, {"direction": words[1].lower(), "width": 0})
            entry["width"] = max(entry["width"], int(index.group(1)) + 1 if index else 1)
            pin = None
    return pins


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def split_concat(expression):
    expression = expression.strip()
    if not expression.startswith("{"):
        return [net_name(expression)]
    inner = expression[1:-1]
    return [net_name(part) for part in re.findall(r"\\\S+\s|[^,\s][^,]*", inner) if part.strip()]


# Structural netlist of one module: ports and instances
def read_netlist(path, macro_pins):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)", body.strip(), re.S):
            if not expression.strip():
                continue
            nets = split_concat(expression)
            if master in macro_pins and pin in macro_pins[master]:
                width = macro_pins[master][pin]["width"]
                if len(nets) != width and width > 1:
                    raise SystemExit(f"eco_patch: {name}.{pin} has {len(nets)} nets for {width} bits")
                for offset, net in enumerate(nets):
                    bit = f"{pin}[{width - 1 - offset}]" if width > 1 else pin
                    connections[bit] = net
            else:
                connections[pin] = nets[0]
        instances[net_name(name)] = {"master": master, "pins": connections}
    return ports, instances


class Design:
    def __init__(self, path, library, macro_pins):
        self.ports, self.instances = read_netlist(path, macro_pins)
        self.library = library
        self.macro_pins = macro_pins
        self.driver = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if self.is_output(instance["master"], pin):
                    self.driver[net] = (name, pin)

    def is_output(self, master, pin):
        if master in self.library:
            return pin in self.library[master]["outputs"]
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.macro_pins[master][base]["direction"] == "output"

    def is_logic(self, name):
        master = self.instances[name]["master"]
        return master in self.library and not self.library[master]["sequential"]

    # Name of a value that is no logic's output: a port, or the pin of a register or macro
    def leaf_key(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f"pin {name} {pin}"
        return f"port {net}"

    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            if self.is_logic(name):
                continue
            for pin, net in instance["pins"].items():
                if not self.is_output(instance["master"], pin):
                    points[f"pin {name} {pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"port {port}"] = port
        return points

    # Value of every net on random patterns, the same for each leaf in both designs
    def simulate(self, seed):
        mask = (1 << PATTERN_BITS) - 1
        values = {}
        compiled = {}

        def leaf_value(net):
            key = self.leaf_key(net)
            digest = hashlib.sha256(f"{seed} {key}".encode()).digest()
            return random.Random(digest).getrandbits(PATTERN_BITS)

        def function_of(master, pin):
            if (master, pin) not in compiled:
                function = self.library[master]["outputs"][pin]
                if function is None:
                    raise SystemExit(f"eco_patch: {master}/{pin} has no function")
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", expression))
                compiled[(master, pin)] = compile(expression.strip(), master, "eval")
            return compiled[(master, pin)]

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver or not self.is_logic(self.driver[current][0]):
                    values[current] = leaf_value(current)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                instance = self.instances[name]
                missing = [instance["pins"][i] for i in self.library[instance["master"]]["inputs"]
                           if i in instance["pins"] and instance["pins"][i] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {i: values[instance["pins"][i]] for i in self.library[instance["master"]]["inputs"]
                         if i in instance["pins"]}
                scope["mask"] = mask
                values[current] = eval(function_of(instance["master"], pin), {}, scope) & mask
                stack.pop()
            return values[net]

        return evaluate

    # Logic cells between a net and its leaves
    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if name in seen or not self.is_logic(name):
                continue
            seen.add(name)
            cells.append(name)
            stack.extend(net for pin, net in self.instances[name]["pins"].items()
                         if not self.is_output(self.instances[name]["master"], pin))
        return cells


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(word) for word in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="registers changed between two syntheses and the logic that feeds them")
    parser.add_argument("--base", required=True, help="netlist of the layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the hardened block")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--keep-names", default="", help="pattern of new cells that keep their own names")
    parser.add_argument("--reading", default="", help="pattern of new cells whose readers are copied too, changed or not")
    parser.add_argument("--ignore", default="", help="pattern of endpoints that the layout rewires on purpose, such as scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    macro_pins = read_lef_pins(arguments.lef)
    say(f"{len(library)} library cells, {len(macro_pins)} macros")
    base = Design(arguments.base, library, macro_pins)
    new = Design(arguments.new, library, macro_pins)
    say(f"base {len(base.instances)} cells, new {len(new.instances)} cells")

    # Match registers, macros and ports by name
    base_points = base.endpoints()
    new_points = new.endpoints()
    # The layout's own pins (scan, lock-up latches) have no match and are left alone
    only_new = sorted(set(new_points) - set(base_points))
    if only_new:
        for key in only_new[:20]:
            say(f"only in new: {key}")
        sys.exit(1)

    # Compare every endpoint's function on the same random patterns
    base_value = base.simulate(arguments.seed)
    new_value = new.simulate(arguments.seed)
    ignore = re.compile(arguments.ignore) if arguments.ignore else None
    compared = [key for key in new_points if not (ignore and ignore.fullmatch(key))]
    changed = sorted(key for key in compared
                     if base_value(base_points[key]) != new_value(new_points[key]))
    say(f"{len(compared)} endpoints compared on {PATTERN_BITS} patterns, {len(changed)} changed")
    for key in changed:
        say(f"changed: {key}")

    # Copy also the endpoints that read the named cells, so that their logic stays general
    if arguments.reading:
        reading = re.compile(arguments.reading)
        readers = sorted(key for key in compared if key not in changed
                         and any(reading.fullmatch(name) for name in new.cone(new_points[key])))
        for key in readers:
            say(f"reads {arguments.reading}: {key}")
        changed = sorted(changed + readers)
    for key in changed:
        if not key.startswith("pin "):
            say(f"a changed output port needs its own patch: {key}")
            sys.exit(1)

    # Copy the new logic of the changed endpoints
    cells = []
    for key in changed:
        for name in new.cone(new_points[key]):
            if name not in cells:
                cells.append(name)
    keep = re.compile(arguments.keep_names) if arguments.keep_names else None

    def cell_name(name):
        if keep and keep.fullmatch(name):
            return name
        return arguments.prefix + re.sub(r"[^\w]", "_", name).strip("_")

    internal = {}
    leaves = {}
    connections = []
    for name in cells:
        instance = new.instances[name]
        for pin, net in instance["pins"].items():
            if net in new.driver and new.driver[net][0] in cells:
                internal.setdefault(net, arguments.prefix + "net_" + re.sub(r"[^\w]", "_", net).strip("_"))
                connections.append((cell_name(name), pin, internal[net]))
            else:
                leaf = new.leaf_key(net)
                leaves.setdefault(leaf, arguments.prefix + "leaf_" + str(len(leaves)))
                connections.append((cell_name(name), pin, leaves[leaf]))
    endpoints = []
    for key in changed:
        _, name, pin = key.split()
        net = new_points[key]
        if net in internal:
            endpoints.append((name, pin, internal[net]))
        else:
            leaf = new.leaf_key(net)
            leaves.setdefault(leaf, arguments.prefix + "leaf_" + str(len(leaves)))
            endpoints.append((name, pin, leaves[leaf]))

    # Write the patch as Tcl lists
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Functional patch from {arguments.base} to {arguments.new}\n")
        tcl.write("set patch_cells " + tcl_list((cell_name(n), new.instances[n]["master"]) for n in cells) + "\n")
        tcl.write("set patch_nets " + tcl_list((net,) for net in internal.values()) + "\n")
        tcl.write("set patch_leaves " + tcl_list((net, *key.split()) for key, net in leaves.items()) + "\n")
        tcl.write("set patch_pins " + tcl_list(connections) + "\n")
        tcl.write("set patch_endpoints " + tcl_list(endpoints) + "\n")
    with open(arguments.report, "w") as report:
        report.write("item\tname\tdetail\n")
        for key in changed:
            report.write(f"endpoint\t{key.split()[1]}\t{key.split()[2]}\n")
        for name in cells:
            report.write(f"cell\t{cell_name(name)}\t{new.instances[name]['master']}\n")
        for key, net in leaves.items():
            report.write(f"leaf\t{net}\t{key}\n")
    say(f"{len(changed)} endpoints, {len(cells)} cells, {len(internal)} nets, {len(leaves)} leaves: {arguments.tcl}")


if __name__ == "__main__":
    main()
