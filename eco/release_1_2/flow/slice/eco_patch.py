#!/usr/bin/env python3
"""Rewiring patch from the new synthesis onto the routed slice

Usage: eco_patch.py ROUTED_V NEW_SYNTH_V PATCH_TCL REPORT LIBERTY...

Both netlists are simulated from the same random states of their registers,
ports and macro outputs (matched by name). A routed gate whose output no
longer has the function of any net of the new synthesis, while its inputs
do, is rewired one input at a time to an existing net; the rewire is kept
when the gate's output then matches a net of the new synthesis. Gates left
over are rewired to the partner of a register already substituted, when
that clears mismatches at the registers they feed. The patch is metal-only:
it only moves input pins between existing nets. Every register, macro input
and output port of the routed slice must match the new synthesis at the end,
or the script fails and names what is left.
"""

import collections
import gzip
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
HALF = (1 << (WIDTH // 2)) - 1
HOLD = {"scan_en": 0}
PASS_CELLS = ("BUF", "HB")
INVERT_CELLS = ("INV", "CKINV")


def leaf_value():
    """Half the patterns uniform, half with each bit set one time in sixteen.

    Sparse values make wide equality compares between register fields come true often, so that a
    compare reading the wrong bits shows at the endpoints.
    """
    sparse = random.getrandbits(WIDTH) & random.getrandbits(WIDTH) & random.getrandbits(WIDTH) \
        & random.getrandbits(WIDTH)
    return (random.getrandbits(WIDTH) & HALF) | (sparse & ~HALF & MASK)


def read_liberty(paths):
    """Output functions and input pins of each cell, from the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            inputs = []
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("\n    }")[0])
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            buses = {}
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 4000])
                if direction:
                    buses[bus.group(1)] = direction.group(1)
            for bus, direction in buses.items():
                if direction == "output":
                    outputs[bus] = None
                elif direction == "input":
                    inputs.append(bus)
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential, "buses": buses}
    return cells


def compile_function(text):
    """Liberty boolean expression to a Python lambda over a pin dictionary."""
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return lambda v: constant
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK})


def read_netlist(path):
    """Instances of a flat structural netlist: name -> (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    module = text[text.index("module"):]
    ports = {}
    for kind, body in re.findall(r"\n\s*(input|output)\s+([^;]*);", module):
        body = body.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
        names = [name.strip() for name in (bus.group(3) if bus else body).split(",")]
        for name in names:
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    assigns = re.findall(r"\n\s*assign\s+(\S+)\s*=\s*([^;]+);", module)
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((\s*\..*?)\);", re.S)
    for cell, name, body in pattern.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin: the first net of the concatenation is the highest bit
                parts = [part for part in net.strip("{}").split(",") if part.strip()]
                for index, part in enumerate(parts):
                    pins["%s[%d]" % (pin, len(parts) - 1 - index)] = normal(part)
            elif net:
                pins[pin] = normal(net)
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, [(normal(a), normal(b.strip())) for a, b in assigns], instances


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.replace(" ", "")


class Netlist:
    def __init__(self, path, library):
        self.ports, self.assigns, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                raise SystemExit("eco_patch: no Liberty cell %s for %s" % (cell, name))
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, cell, pin):
        return pin.split("[")[0] in self.library[cell]["outputs"]

    def leaf_inputs(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if not self.is_output(cell, pin)]

    def leaf_outputs(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.is_output(cell, pin)]

    def leaf_name(self, instance, pin):
        """Name of a state bit or macro output shared by both netlists."""
        cell, _ = self.instances[instance]
        if self.library[cell]["sequential"] and cell.startswith(("SDF", "DFF", "DLL", "DHL")):
            return "reg:" + re.sub(r"\$_.*$", "", instance)
        return "out:%s/%s" % (instance, pin)

    def rewire(self, instance, pin, net):
        cell, pins = self.instances[instance]
        old = pins.get(pin)
        if old is not None and (instance, pin) in self.loads[old]:
            self.loads[old].remove((instance, pin))
        pins[pin] = net
        self.loads[net].append((instance, pin))
        self._order = None

    def is_leaf_cell(self, cell):
        info = self.library[cell]
        return info["sequential"] or any(f is None for f in info["outputs"].values())

    def order(self):
        """Combinational gates in topological order; fails on a loop."""
        if getattr(self, "_order", None) is not None:
            return self._order
        gates = [n for n, (c, _) in self.instances.items() if not self.is_leaf_cell(c)]
        waiting = {}
        users = collections.defaultdict(list)
        for name in gates:
            cell, pins = self.instances[name]
            count = 0
            for pin in self.library[cell]["inputs"]:
                net = pins.get(pin)
                if net is None or net not in self.driver:
                    continue
                source, _ = self.driver[net]
                if not self.is_leaf_cell(self.instances[source][0]):
                    users[source].append(name)
                    count += 1
            waiting[name] = count
        ready = [n for n in gates if waiting[n] == 0]
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(gates):
            raise SystemExit("eco_patch: a combinational loop among %d gates" % (len(gates) - len(result)))
        self._order = result
        return result

    def simulate(self, values):
        """Value of every net, from leaf values by name."""
        nets = {"1'b0": 0, "1'b1": MASK}
        for port, kind in self.ports.items():
            if kind == "input":
                nets[port] = values.setdefault("port:" + port, leaf_value())
        for name, (cell, pins) in self.instances.items():
            if not self.is_leaf_cell(cell):
                continue
            for pin in self.leaf_outputs(name):
                net = pins.get(pin)
                if net is None:
                    continue
                leaf = self.leaf_name(name, pin)
                value = values.setdefault(leaf, leaf_value())
                if pin == "QN" and leaf.startswith("reg:"):
                    value = ~value & MASK
                nets[net] = value
        for target, source in self.assigns:
            if source in nets:
                nets[target] = nets[source]
        functions = self.functions = getattr(self, "functions", {})
        for name in self.order():
            cell, pins = self.instances[name]
            info = self.library[cell]
            inputs = {pin: nets.get(pins.get(pin), 0) for pin in info["inputs"]}
            for pin, text in info["outputs"].items():
                if pin in pins:
                    function = functions.get((cell, pin))
                    if function is None:
                        function = functions[(cell, pin)] = compile_function(text)
                    nets[pins[pin]] = function(inputs)
        for target, source in self.assigns:
            if source in nets:
                nets[target] = nets[source]
        return nets

    def endpoints(self, nets):
        """Register, macro and output port inputs, by shared name."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            info = self.library[cell]
            if info["sequential"] or any(f is None for f in info["outputs"].values()):
                for pin in self.leaf_inputs(name):
                    if pin in ("CLK", "SE", "SI", "ENA", "SEN", "clk"):
                        continue
                    net = pins.get(pin)
                    if net is not None:
                        points["%s/%s" % (re.sub(r"\$_.*$", "", name), pin)] = nets.get(net, 0)
        for port, kind in self.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                points["port:" + port] = nets.get(port, 0)
        return points


def main():
    routed_path, synth_path, patch_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    random.seed(1)
    routed = Netlist(routed_path, library)
    synth = Netlist(synth_path, library)
    values = {"port:" + port: (MASK if value else 0) for port, value in HOLD.items()}
    synth_nets = synth.simulate(values)
    routed_nets = routed.simulate(values)
    known = set()
    for value in synth_nets.values():
        known.add(value)
        known.add(~value & MASK)
    log = open(report_path, "w")

    def say(text):
        print(text, flush=True)
        log.write(text + "\n")

    synth_points = synth.endpoints(synth_nets)
    routed_points = routed.endpoints(routed_nets)
    missing = sorted(set(synth_points) - set(routed_points))
    say("eco_patch: %d endpoints in the new synthesis, %d in the routed slice, %d of the first missing"
        % (len(synth_points), len(routed_points), len(missing)))
    if missing:
        say("eco_patch: missing endpoints, such as %s" % ", ".join(missing[:5]))
        raise SystemExit(1)
    changed = sorted(p for p in synth_points if synth_points[p] != routed_points[p])
    say("eco_patch: %d endpoints of the routed slice differ from the new synthesis, such as %s"
        % (len(changed), ", ".join(changed[:6])))
    if not changed:
        raise SystemExit("eco_patch: the netlists already agree, so there is nothing to patch")

    # Endpoint of each input pin of a leaf cell, and the nets they read
    point_of = {}
    for name, (cell, pins) in routed.instances.items():
        if routed.is_leaf_cell(cell):
            for pin in routed.leaf_inputs(name):
                if pin not in ("CLK", "SE", "SI", "ENA", "SEN", "clk") and pins.get(pin) is not None:
                    point_of[(name, pin)] = "%s/%s" % (re.sub(r"\$_.*$", "", name), pin)
    for port, kind in routed.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            point_of[("port", port)] = "port:" + port

    def point_net(point_key):
        if point_key[0] == "port":
            return point_key[1]
        return routed.instances[point_key[0]][1][point_key[1]]

    # Gates in the fan-in of the differing endpoints
    def fan_in(changed_points):
        changed_set = set(changed_points)
        gates = set()
        stack = [point_net(k) for k, v in point_of.items() if v in changed_set]
        seen_nets = set()
        while stack:
            net = stack.pop()
            if net in seen_nets or net not in routed.driver:
                continue
            seen_nets.add(net)
            instance, _ = routed.driver[net]
            cell, pins = routed.instances[instance]
            if routed.is_leaf_cell(cell) or instance in gates:
                continue
            gates.add(instance)
            for pin in library[cell]["inputs"]:
                if pins.get(pin) is not None:
                    stack.append(pins[pin])
        return gates

    cone = fan_in(changed)
    say("eco_patch: %d gates in the fan-in of the differing endpoints" % len(cone))

    def register_of(net):
        """Register and polarity behind a chain of buffers and inverters."""
        inverted = False
        depth = 0
        while net in routed.driver:
            instance, pin = routed.driver[net]
            cell, pins = routed.instances[instance]
            if cell.startswith(PASS_CELLS):
                net = pins["A"]
            elif cell.startswith(INVERT_CELLS):
                net = pins["A"]
                inverted = not inverted
            elif library[cell]["sequential"] and routed.leaf_name(instance, pin).startswith("reg:"):
                return routed.leaf_name(instance, pin)[4:], inverted ^ (pin == "QN"), depth
            else:
                return None, inverted, depth
            depth += 1
        return None, inverted, depth

    # Nets that carry a register bit, and the nearest net of each bit and polarity
    def register_map():
        carried = {}
        closest = {}
        for net in routed.driver:
            register, inverted, depth = register_of(net)
            if register is None:
                continue
            carried[net] = (register, inverted)
            if (register, inverted) not in closest or depth < closest[(register, inverted)][0]:
                closest[(register, inverted)] = (depth, net)
        return carried, closest

    register_nets, nearest = register_map()
    buses = collections.defaultdict(set)
    for register, _ in nearest:
        buses[register.split("[")[0]].add(register)

    # Incremental evaluation of the fan-out of one gate
    position = {name: index for index, name in enumerate(routed.order())}
    functions = {}
    fanout_cache = {}

    def fanout(instance):
        if instance in fanout_cache:
            return fanout_cache[instance]
        gates = set()
        points = set()
        stack = [instance]
        while stack:
            name = stack.pop()
            cell, pins = routed.instances[name]
            for pin in library[cell]["outputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                for load, load_pin in routed.loads.get(net, []):
                    if routed.is_leaf_cell(routed.instances[load][0]):
                        if (load, load_pin) in point_of:
                            points.add((load, load_pin))
                    elif load not in gates:
                        gates.add(load)
                        stack.append(load)
                if net in routed.ports and ("port", net) in point_of:
                    points.add(("port", net))
        result = (sorted(gates, key=position.get), sorted(points))
        fanout_cache[instance] = result
        return result

    def evaluate(instance, net_override):
        """Net values after the gate reads other nets, over its fan-out only."""
        overrides = {}
        order = [instance] + fanout(instance)[0]
        for name in order:
            cell, pins = routed.instances[name]
            info = library[cell]
            inputs = {}
            for pin in info["inputs"]:
                net = pins.get(pin)
                if name == instance and pin in net_override:
                    inputs[pin] = routed_nets.get(net_override[pin], 0)
                else:
                    inputs[pin] = overrides.get(net, routed_nets.get(net, 0))
            for pin, text in info["outputs"].items():
                if pin in pins:
                    function = functions.get((cell, pin))
                    if function is None:
                        function = functions[(cell, pin)] = compile_function(text)
                    overrides[pins[pin]] = function(inputs)
        return overrides

    def gate_outputs(instance, pin, target):
        """Output values of one gate alone when one input reads another net."""
        cell, pins = routed.instances[instance]
        info = library[cell]
        inputs = {p: routed_nets.get(target if p == pin else pins.get(p), 0) for p in info["inputs"]}
        results = []
        for out_pin, text in info["outputs"].items():
            if out_pin in pins:
                function = functions.get((cell, out_pin))
                if function is None:
                    function = functions[(cell, out_pin)] = compile_function(text)
                results.append(function(inputs))
        return results

    def score(points, overrides):
        total = 0
        for key in points:
            net = point_net(key)
            value = overrides.get(net, routed_nets.get(net, 0))
            total += bin(value ^ synth_points[point_of[key]]).count("1")
        return total

    def matched(instance, overrides=None):
        cell, pins = routed.instances[instance]
        for pin in library[cell]["outputs"]:
            net = pins.get(pin)
            if net is not None:
                value = (overrides or {}).get(net, routed_nets.get(net, 0))
                if value not in known:
                    return False
        return True

    # Move pins between bits of one register bus
    # A rewire is kept when the gate's output then has the function of a net of the new synthesis
    # and the endpoints it reaches differ in no more bits, or else when they differ in fewer.
    patch = []
    for strict in (True, False):
        for round_number in range(6):
            fixes = 0
            for instance in sorted(cone, key=position.get):
                if strict and matched(instance):
                    continue
                cell, pins = routed.instances[instance]
                points = fanout(instance)[1]
                before = score(points, {})
                if before == 0:
                    continue
                best = None
                for pin in library[cell]["inputs"]:
                    net = pins.get(pin)
                    if net not in register_nets:
                        continue
                    register, inverted = register_nets[net]
                    for other in sorted(buses[register.split("[")[0]]):
                        if other == register or (other, inverted) not in nearest:
                            continue
                        target = nearest[(other, inverted)][1]
                        if strict and not all(value in known for value in gate_outputs(instance, pin, target)):
                            continue
                        overrides = evaluate(instance, {pin: target})
                        after = score(points, overrides)
                        good = (matched(instance, overrides) and after <= before) if strict else after < before
                        if good and (best is None or after < best[0]):
                            best = (after, pin, net, target, register, other, overrides)
                if best is None:
                    continue
                after, pin, net, target, register, other, overrides = best
                routed.rewire(instance, pin, target)
                routed_nets.update(overrides)
                fanout_cache.clear()
                patch.append((instance, pin, net, target))
                fixes += 1
                say("eco_patch: %s %s/%s from %s to %s (%s -> %s), %d endpoint bits differ there, were %d"
                    % ("matched" if strict else "by endpoints", instance, pin, net, target, register, other,
                       after, before))
            # Endpoint pins that still read a wrong bit of a bus
            if not strict:
                for key, point in sorted(point_of.items()):
                    if key[0] == "port" or point not in changed:
                        continue
                    instance, pin = key
                    net = point_net(key)
                    if net not in register_nets:
                        continue
                    register, inverted = register_nets[net]
                    before = bin(routed_nets.get(net, 0) ^ synth_points[point]).count("1")
                    best = None
                    for other in sorted(buses[register.split("[")[0]]):
                        if other == register or (other, inverted) not in nearest:
                            continue
                        target = nearest[(other, inverted)][1]
                        after = bin(routed_nets.get(target, 0) ^ synth_points[point]).count("1")
                        if after < before and (best is None or after < best[0]):
                            best = (after, target, other)
                    if best is None:
                        continue
                    after, target, other = best
                    routed.rewire(instance, pin, target)
                    patch.append((instance, pin, net, target))
                    fixes += 1
                    say("eco_patch: endpoint %s/%s from %s to %s (%s -> %s), %d bits differ there, were %d"
                        % (instance, pin, net, target, register, other, after, before))
            routed_nets = routed.simulate(values)
            routed_points = routed.endpoints(routed_nets)
            changed = sorted(p for p in synth_points if synth_points[p] != routed_points[p])
            cone = fan_in(changed)
            fanout_cache.clear()
            register_nets, nearest = register_map()
            say("eco_patch: %s round %d, %d rewires, %d endpoints differ"
                % ("matched" if strict else "endpoint", round_number + 1, fixes, len(changed)))
            if fixes == 0 or not changed:
                break
        if not changed:
            break

    # Fresh values, so that the result does not rest on the patterns that chose the rewires
    random.seed(2)
    values = {"port:" + port: (MASK if value else 0) for port, value in HOLD.items()}
    synth_points = synth.endpoints(synth.simulate(values))
    routed_points = routed.endpoints(routed.simulate(values))
    changed = sorted(p for p in synth_points if synth_points[p] != routed_points[p])
    say("eco_patch: %d rewired pins; on fresh patterns %d endpoints differ%s"
        % (len(patch), len(changed), (", such as " + ", ".join(changed[:8])) if changed else ""))
    with open(patch_path, "w") as handle:
        handle.write("# Rewires derived from the new synthesis by flow/slice/eco_patch.py\n")
        handle.write("# instance pin old_net new_net\n")
        for instance, pin, old, new in patch:
            handle.write("{%s} %s {%s} {%s}\n" % (instance, pin, old, new))
    log.close()
    if changed or not patch:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
