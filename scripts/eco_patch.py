#!/usr/bin/env python3
"""Functional ECO patch from the patched netlist"""

import argparse
import collections
import gzip
import hashlib
import re
import sys

import numpy


# Liberty: pin directions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            bus_width = {}
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = {"pins": {}, "sequential": False, "functions": {}}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    cell["pins"].setdefault(pin, "input")
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line) or \
                        re.match(r'clock_gating_integrated_cell\s*:', line) or re.match(r'memory\s*\(', line):
                    cell["sequential"] = True
    return cells


# Flat structural Verilog
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    body_start = text.find(");") + 2
    for match in re.finditer(r"\n\s*(" + token + r")\s+(" + token + r")\s*\((.*?)\)\s*;", text[body_start:], flags=re.S):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [unescape(part) for part in net[1:-1].split(",") if part.strip()]
                width = len(parts)
                for index, part in enumerate(parts):
                    pins[f"{pin}[{width - 1 - index}]"] = part
            else:
                pins[pin] = unescape(net)
        cells[name] = (master, pins)
    return ports, cells


def pin_direction(liberty, master, pin):
    pins = liberty[master]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    raise KeyError(f"{master} has no pin {pin} in the Liberty files")


def read_registers(path):
    source_of = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            source_of[fields[2]] = fields[0]
    return source_of


# A netlist with its drivers, loads and every net's values on random patterns
class Design:
    def __init__(self, netlist, liberty, registers, parsed=None):
        self.ports, self.cells = parsed if parsed else read_netlist(netlist)
        self.liberty = liberty
        self.source_of = read_registers(registers) if isinstance(registers, str) else dict(registers or {})
        self.instance_of = {source: name for name, source in self.source_of.items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in list(self.cells.items()):
            if master not in liberty and set(pins) <= {"VDD", "VSS"}:
                del self.cells[name]
                continue
            if master not in liberty:
                raise SystemExit(f"eco_patch: {netlist}: cell {name} of {master} is in no Liberty file")
            for pin, net in pins.items():
                if pin_direction(liberty, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signatures = {}

    def sequential(self, name):
        return self.liberty[self.cells[name][0]]["sequential"]

    def identity(self, name):
        return self.source_of.get(name, name)

    # Evaluate every net on random patterns; a leaf's patterns follow from its name, so that the
    # same register, port or macro pin gets the same patterns in both netlists
    def simulate(self, words):
        def leaf(key):
            seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
            rng = numpy.random.default_rng(seed)
            draws = rng.integers(0, 2 ** 64, size=(4, words), dtype=numpy.uint64)
            value = draws[0].copy()
            quarter = words // 4
            value[quarter:2 * quarter] &= draws[1][quarter:2 * quarter] & draws[2][quarter:2 * quarter]
            value[2 * quarter:3 * quarter] |= draws[1][2 * quarter:3 * quarter] | draws[2][2 * quarter:3 * quarter]
            low = draws[1] & draws[2] & draws[3]
            value[3 * quarter:] = numpy.where(numpy.arange(words - 3 * quarter) % 2 == 0,
                                              low[3 * quarter:], ~low[3 * quarter:])
            return value

        zeros = numpy.zeros(words, dtype=numpy.uint64)
        ones = ~zeros
        compiled = {}
        order = []
        state = {}
        for net in list(self.driver) + [n for n in self.ports]:
            if net in state:
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in state:
                    continue
                state[current] = True
                stack.append((current, True))
                if current in self.driver:
                    name, pin = self.driver[current]
                    if not self.sequential(name):
                        master, pins = self.cells[name]
                        for input_pin, input_net in pins.items():
                            if pin_direction(self.liberty, master, input_pin) != "output" and input_net not in state:
                                stack.append((input_net, False))
        values = {}
        for net in order:
            if net not in self.driver:
                values[net] = leaf("port:" + net) if self.ports.get(net) == "input" else zeros
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if self.sequential(name):
                values[net] = leaf(f"seq:{self.identity(name)}:{pin}")
                continue
            function = self.liberty[master]["functions"].get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: {master} pin {pin} has no function in the Liberty files")
            key = (master, pin)
            if key not in compiled:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pin_values['\1']", expression)
                if expression.strip() == "0":
                    expression = "zeros"
                elif expression.strip() == "1":
                    expression = "ones"
                compiled[key] = compile(expression, master, "eval")
            pin_values = {p: values[n] for p, n in pins.items()
                          if pin_direction(self.liberty, master, p) != "output"}
            values[net] = eval(compiled[key], {"pin_values": pin_values, "zeros": zeros, "ones": ones})
        for net, value in values.items():
            self.signatures[net] = hashlib.sha1(value.tobytes()).digest()
        self.order = order
        self.values = values

    # Nets whose cone holds a cell of one of the given units
    def unit_flags(self, units):
        flags = {}
        for net in self.order:
            flag = False
            if net in self.driver:
                name, _ = self.driver[net]
                if not self.sequential(name):
                    master, pins = self.cells[name]
                    flag = name.startswith(units) or any(
                        flags.get(n, False) for p, n in pins.items()
                        if pin_direction(self.liberty, master, p) != "output")
            flags[net] = flag
        return flags

    def net_hash(self, net):
        return self.signatures[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if pin_direction(self.liberty, master, pin) != "output":
                    points[(self.identity(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points



# Cover of a Liberty function in the sum-of-products form of the ASAP7 cells, as BLIF rows
def function_rows(function, inputs):
    function = function.strip()
    if function == "0":
        return []
    if function == "1":
        return ["-" * len(inputs) + " 1"] if inputs else ["1"]
    rows = []
    for term in function.split("+"):
        term = term.strip().strip("()").strip()
        row = ["-"] * len(inputs)
        for literal in term.split("*"):
            literal = literal.strip()
            negated = literal.startswith("!")
            name = literal.lstrip("!").strip()
            if name not in inputs:
                raise SystemExit(f"eco_patch: cannot read the function {function!r}")
            row[inputs.index(name)] = "0" if negated else "1"
        rows.append("".join(row) + " 1")
    return rows


# Prove or refute the endpoints that neither the patterns nor the structure settle, with ABC
def prove_endpoints(base, patched, pairs, work, abc):
    import os
    import subprocess
    leaves = {}
    lines = []

    def leaf_name(design, net):
        if net in design.driver:
            name, pin = design.driver[net]
            key = f"seq:{design.identity(name)}:{pin}"
        elif design.ports.get(net) == "input":
            key = "port:" + net
        else:
            key = "zero"
        return leaves.setdefault(key, f"l{len(leaves)}")

    def emit(design, tag, net, written):
        stack = [net]
        while stack:
            current = stack.pop()
            label = f"{tag}{current}"
            if label in written:
                continue
            if current not in design.driver or design.sequential(design.driver[current][0]):
                written[label] = leaf_name(design, current)
                continue
            name, pin = design.driver[current]
            master, pins = design.cells[name]
            inputs = sorted(p for p in pins if pin_direction(design.liberty, master, p) != "output")
            waiting = [pins[p] for p in inputs if f"{tag}{pins[p]}" not in written]
            if waiting:
                stack.append(current)
                stack.extend(waiting)
                continue
            signal = f"n{len(written)}"
            written[label] = signal
            function = design.liberty[master]["functions"][pin]
            lines.append(".names " + " ".join(written[f"{tag}{pins[p]}"] for p in inputs) + f" {signal}")
            lines.extend(function_rows(function, inputs))

    written = {}
    outputs = []
    for index, (base_net, patched_net) in enumerate(pairs):
        emit(base, "b:", base_net, written)
        emit(patched, "p:", patched_net, written)
        output = f"d{index}"
        outputs.append(output)
        lines.append(f".names {written['b:' + base_net]} {written['p:' + patched_net]} {output}")
        lines.extend(["10 1", "01 1"])
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "miter.blif"), "w") as out:
        out.write(".model miter\n.inputs " + " ".join(sorted(set(leaves.values()) | {"l_unused"})) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        out.write("\n".join(lines) + "\n.end\n")
    script = "read_blif miter.blif; strash; fraig -C 20000; fraig -C 200000; write_blif swept.blif"
    result = subprocess.run([abc, "-c", script], cwd=work, capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.exists(os.path.join(work, "swept.blif")):
        raise SystemExit(f"eco_patch: ABC failed on the miter: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    # an output that ABC reduced to constant 0 is proved equal
    constant = set()
    text = open(os.path.join(work, "swept.blif")).read().replace("\\\n", " ")
    blocks = re.split(r"\n(?=\.)", text)
    for block in blocks:
        words = block.split()
        if words[:1] == [".names"] and (len(words) == 2 or (len(words) == 3 and words[2] == "0")):
            constant.add(words[1])
    return [output in constant for output in outputs]


def family(master):
    match = re.match(r"([A-Z0-9]+?)x(p?\d+)", master)
    return match.group(1) if match else master


def tcl_name(name):
    escaped = name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")
    return "{" + escaped + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--base-registers", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns")
    parser.add_argument("--units", nargs="+", required=True, help="instances of the units that the patch changes")
    parser.add_argument("--work", required=True, help="folder for the miter and ABC's files")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--buffer", default="BUFx4f_ASAP7_75t_SL", help="buffer for the new loads of a layout net")
    parser.add_argument("--threshold-suffix", default="_SL",
                        help="threshold voltage of the new cells, as the suffix of their masters' names")
    parser.add_argument("--buffer-loads", type=int, default=4,
                        help="new loads on a layout net from which they get a buffer of their own")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that the layout rewires, such as the scan outputs, left out of the check")
    args = parser.parse_args()

    print("eco_patch: reading the Liberty files", flush=True)
    liberty = read_liberty(args.lib)
    print("eco_patch: reading the netlists", flush=True)
    base = Design(args.base, liberty, args.base_registers)
    patched = Design(args.patched, liberty, args.patched_registers)
    layout = Design(args.layout, liberty, base.source_of)
    print(f"eco_patch: simulating the three netlists on {64 * args.words} random patterns", flush=True)
    base.simulate(args.words)
    patched.simulate(args.words)
    layout.simulate(args.words)

    # Compare every register input, macro pin and output port by its values on the patterns
    print("eco_patch: comparing the cones of every endpoint", flush=True)
    base_points = base.endpoints()
    patched_points = patched.endpoints()
    unknown = sorted(set(base_points) ^ set(patched_points))
    if unknown:
        raise SystemExit(f"eco_patch: endpoints in only one netlist, which an ECO without new registers cannot "
                         f"have: {unknown[:10]}")
    # An endpoint can change only where its cone holds a cell of a patched unit. Of those, one whose
    # values differ on a pattern has changed, and ABC proves or refutes the others.
    units = tuple(unit + "/" for unit in args.units)
    patched_flags = patched.unit_flags(units)
    base_flags = base.unit_flags(units)
    differ = []
    candidates = []
    for point in sorted(patched_points):
        patched_net = patched_points[point]
        base_net = base_points[point]
        if patched.net_hash(patched_net) != base.net_hash(base_net):
            differ.append(point)
            continue
        if patched_flags.get(patched_net, False) or base_flags.get(base_net, False):
            candidates.append(point)
    print(f"eco_patch: {len(differ)} endpoints differ on the patterns, {len(candidates)} more in the cones "
          f"of the patched units go to ABC", flush=True)
    proved = prove_endpoints(base, patched, [(base_points[p], patched_points[p]) for p in candidates],
                             args.work, args.abc)
    unproved = [point for point, equal in zip(candidates, proved) if not equal]
    print(f"eco_patch: ABC proved {sum(proved)} equal and left {len(unproved)}, which are taken as changed",
          flush=True)
    changed = sorted(differ + unproved)
    print(f"eco_patch: {len(changed)} of {len(patched_points)} endpoints changed", flush=True)

    # Net of the layout that carries a frozen net, found through its driver, whose name the layout keeps
    def layout_net(base_net):
        if base_net not in base.driver:
            if base.ports.get(base_net) != "input":
                return None
            loads = layout.loads.get(base_net, [])
            if len(loads) == 1 and family(layout.cells[loads[0][0]][0]).startswith("BUF"):
                buffer_pins = layout.cells[loads[0][0]][1]
                return next(net for pin, net in buffer_pins.items()
                            if pin_direction(liberty, layout.cells[loads[0][0]][0], pin) == "output")
            return None
        name, pin = base.driver[base_net]
        if base.sequential(name):
            name = base.instance_of.get(base.identity(name), name)
        if name not in layout.cells:
            return None
        layout_master, layout_pins = layout.cells[name]
        if family(layout_master) != family(base.cells[name][0]) and not base.sequential(name):
            return None
        found = layout_pins.get(pin)
        # The layout's repair may have rebuilt the cone behind a kept name: take the net only where it
        # still carries the frozen net's values
        if found is None or layout.net_hash(found) != base.net_hash(base_net):
            return None
        return found

    # Nets of the frozen netlist by their values, where the layout still has the net
    base_by_hash = {}
    for net in list(base.driver) + [n for n, d in base.ports.items() if d == "input"]:
        digest = base.net_hash(net)
        if digest not in base_by_hash and layout_net(net) is not None:
            base_by_hash[digest] = net

    # Copy what is new of each changed cone, reusing every net of the layout that carries the same
    # function. The patterns only propose a net; ABC must prove it equal before it is taken, and a
    # pass that took an unproved net is built again once ABC has judged it.
    proven = set()
    refuted = set()

    def make_patch(endpoints, rewires):
        new_cells = {}
        new_nets = {}
        reused = {}
        built = {}
        pending = set()
        counter = [0]

        def build(net):
            order = [net]
            while order:
                current = order[-1]
                if current in built:
                    order.pop()
                    continue
                digest = patched.net_hash(current)
                found = None
                if digest in base_by_hash:
                    found = layout_net(base_by_hash[digest])
                driven = current in patched.driver and not patched.sequential(patched.driver[current][0])
                if found is not None and driven:
                    if (current, found) in refuted:
                        found = None
                    elif (current, found) not in proven:
                        pending.add((current, found))
                if found is not None:
                    built[current] = found
                    reused[current] = found
                    order.pop()
                    continue
                if current not in patched.driver:
                    raise SystemExit(f"eco_patch: net {current} of the patched netlist has no driver and no match")
                name, pin = patched.driver[current]
                if patched.sequential(name):
                    raise SystemExit(f"eco_patch: register output {current} ({name}) has no net in the layout")
                master, pins = patched.cells[name]
                inputs = [(p, n) for p, n in sorted(pins.items()) if pin_direction(liberty, master, p) != "output"]
                waiting = [n for _, n in inputs if n not in built]
                if waiting:
                    order.extend(waiting)
                    continue
                counter[0] += 1
                unit = name.split("/")[0] + "/" if "/" in name else ""
                cell = f"{unit}{args.prefix}{counter[0]}"
                connections = {p: built[n] for p, n in inputs}
                for output_pin, output_net in pins.items():
                    if pin_direction(liberty, master, output_pin) == "output":
                        new_net = f"{unit}{args.prefix}net_{counter[0]}_{output_pin}"
                        connections[output_pin] = new_net
                        new_nets[new_net] = (cell, output_pin)
                        built[output_net] = new_net
                new_cells[cell] = (master, connections, name)
                order.pop()
            return built[net]

        # Endpoint pins of the layout and the nets they move to
        moves = []
        # A signal that enters an unchanged unit: its new cone is built, and the unit's loads of the old
        # net move to it, so that the unit's own logic is kept
        for patched_net, layout_net_old, pins in rewires:
            target = build(patched_net)
            for instance, pin in pins:
                moves.append((instance, pin, layout_net_old, target))
        for identity, pin in endpoints:
            if identity == "port":
                raise SystemExit(f"eco_patch: output port {pin} changed, which this patch does not rewire")
            target = build(patched_points[(identity, pin)])
            instance = base.instance_of.get(identity, identity)
            if instance not in layout.cells:
                raise SystemExit(f"eco_patch: endpoint {instance} is not in the layout")
            old = layout.cells[instance][1].get(pin)
            if old == target and not pending:
                raise SystemExit(f"eco_patch: the changed endpoint {instance} {pin} would keep its net {old}")
            if old != target:
                moves.append((instance, pin, old, target))
        return new_cells, new_nets, reused, moves, pending

    def settle(endpoints, rewires, tag):
        for attempt in range(1, 21):
            result = make_patch(endpoints, rewires)
            pending = result[4]
            print(f"eco_patch: {tag} pass {attempt}: {len(result[0])} cells to add, {len(pending)} reused nets to prove",
                  flush=True)
            if not pending:
                return result
            pairs = sorted(pending)
            equal = prove_endpoints(layout, patched, [(found, current) for current, found in pairs],
                                    f"{args.work}/{tag}_{attempt}", args.abc)
            proven.update(pair for pair, same in zip(pairs, equal) if same)
            refuted.update(pair for pair, same in zip(pairs, equal) if not same)
            print(f"eco_patch: ABC proved {sum(equal)} reused nets and refuted or left {len(pairs) - sum(equal)}",
                  flush=True)
        raise SystemExit("eco_patch: the reused nets were still not all proved after 20 passes")

    new_cells, new_nets, reused, moves, pending = settle(changed, [], "reuse")
    copied = set()
    for master, connections, source in new_cells.values():
        if source is not None:
            copied.update(n for p, n in patched.cells[source][1].items()
                          if pin_direction(liberty, master, p) == "output")

    # Units outside the patch whose endpoints changed only through a signal that enters them: such a
    # signal is a net driven outside the unit that ABC refuted against the layout's net of the same
    # values on the patterns, which is its old version. Where every changed endpoint of the unit lies
    # behind such signals, the unit's loads of the old nets move to the new ones, and its own cells stay.
    def unit_of(name):
        return name.split("/")[0] if "/" in name else ""

    # Pins of a layout net that belong to a unit: the unit's own cells, and the cells that the layout's
    # repair added outside any unit whose whole fanout lies in the unit
    def unit_pins(net, unit):
        def belongs(cell):
            if unit_of(cell) == unit:
                return True
            if unit_of(cell) or layout.sequential(cell):
                return False
            master, pins = layout.cells[cell]
            outputs = [n for p, n in pins.items() if pin_direction(liberty, master, p) == "output"]
            return all(layout.loads.get(n) and all(belongs(load) for load, _ in layout.loads[n]) for n in outputs) \
                and not any(layout.ports.get(n) == "output" for n in outputs)
        return [(load, pin) for load, pin in layout.loads.get(net, []) if belongs(load)]

    outside = sorted({unit_of(identity) for identity, _ in changed} - set(args.units))
    rewires = []
    kept_endpoints = list(changed)
    for unit in outside:
        entering = sorted((current, found) for current, found in refuted
                          if current in patched.driver and unit_of(patched.driver[current][0]) != unit
                          and any(unit_of(load) == unit for load, _ in patched.loads.get(current, [])))

        # A new signal whose values match no net of the layout is paired with the layout's signal into
        # the unit that differs from it on the fewest patterns
        def enters(design, net):
            return net in design.driver and unit_of(design.driver[net][0]) != unit and \
                any(unit_of(load) == unit for load, _ in design.loads.get(net, []))
        layout_entering = [net for net in layout.driver if enters(layout, net)]
        known = {found for _, found in entering} | {current for current, _ in entering}
        for current in sorted(copied):
            if current in known or not enters(patched, current):
                continue
            bits = patched.values[current]
            distances = sorted((int(sum(bin(int(word)).count("1") for word in (bits ^ layout.values[net]))), net)
                               for net in layout_entering)
            if distances and distances[0][0] < 64 * args.words // 8:
                entering.append((current, distances[0][1]))
        unit_rewires = [(current, found, unit_pins(found, unit)) for current, found in entering]
        unit_rewires = [rewire for rewire in unit_rewires if rewire[2]]
        if not unit_rewires:
            continue
        trial_endpoints = [point for point in kept_endpoints if unit_of(point[0]) != unit]
        trial = settle(trial_endpoints, rewires + unit_rewires, f"rewire_{unit}")
        cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
        for instance, pin, old, target in trial[3]:
            cells[instance][1][pin] = target
        for cell, (master, connections, _) in trial[0].items():
            cells[cell] = (master, dict(connections))
        check = Design(None, liberty, base.source_of, parsed=(layout.ports, cells))
        check.simulate(args.words)
        check_points = check.endpoints()
        unit_points = [point for point in changed if unit_of(point[0]) == unit]
        wrong = [point for point in unit_points if check.net_hash(check_points[point]) != patched.net_hash(patched_points[point])]
        if not wrong:
            equal = prove_endpoints(check, patched, [(check_points[point], patched_points[point]) for point in unit_points],
                                    f"{args.work}/rewire_{unit}_proof", args.abc)
            wrong = [point for point, same in zip(unit_points, equal) if not same]
        if wrong:
            print(f"eco_patch: {unit}: rewiring {len(unit_rewires)} signals leaves {len(wrong)} endpoints wrong, "
                  f"so its cones are copied", flush=True)
            continue
        print(f"eco_patch: {unit}: {len(unit_rewires)} entering signals rewired in place of "
              f"{len(unit_points)} changed endpoints", flush=True)
        rewires += unit_rewires
        kept_endpoints = trial_endpoints
        new_cells, new_nets, reused, moves, pending = trial

    # Give each net of the layout that gains several new loads a buffer of its own for them, so that
    # its old loads keep the delay that the signed-off layout gave them
    gained = collections.defaultdict(list)
    for cell, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            if pin_direction(liberty, master, pin) != "output" and net not in new_nets:
                gained[net].append((cell, pin))
    for instance, pin, old, target in moves:
        if target not in new_nets:
            gained[target].append((instance, pin))
    buffers = 0
    for net, pins in sorted(gained.items()):
        if len(pins) < args.buffer_loads:
            continue
        buffers += 1
        unit = pins[0][0].split("/")[0] + "/" if "/" in pins[0][0] else ""
        cell = f"{unit}{args.prefix}buffer_{buffers}"
        new_net = f"{unit}{args.prefix}buffer_{buffers}_net"
        new_cells[cell] = (args.buffer, {"A": net, "Y": new_net}, None)
        new_nets[new_net] = (cell, "Y")
        for load, pin in pins:
            if load in new_cells:
                new_cells[load][1][pin] = new_net
        moves = [(instance, pin, old, new_net if target == net and (instance, pin) in pins else target)
                 for instance, pin, old, target in moves]
    print(f"eco_patch: {buffers} buffers between layout nets and their new loads", flush=True)

    # Take each new cell in the fastest threshold voltage: the new cells stand in the free sites left
    # between the signed-off cells, farther from their neighbours than synthesis assumed
    for cell, (master, connections, source) in list(new_cells.items()):
        faster = re.sub(r"_(L|R|SL)$", args.threshold_suffix, master)
        if faster in liberty:
            new_cells[cell] = (faster, connections, source)

    # Sweep the cells that no longer drive anything
    load_count = collections.Counter()
    for net, loads in layout.loads.items():
        load_count[net] = len(loads)
    for net, direction in layout.ports.items():
        if direction == "output":
            load_count[net] += 1
    for instance, pin, old, target in moves:
        load_count[old] -= 1
        load_count[target] += 1
    for cell, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            if pin_direction(liberty, master, pin) != "output":
                load_count[net] += 1
    removed = []
    queue = [old for _, _, old, _ in moves]
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        master, pins = layout.cells[name]
        if name in removed or layout.sequential(name):
            continue
        outputs = [n for p, n in pins.items() if pin_direction(liberty, master, p) == "output"]
        if any(load_count[n] > 0 for n in outputs):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if pin_direction(liberty, master, pin) != "output":
                load_count[input_net] -= 1
                queue.append(input_net)

    # Nets whose pins change
    touched = set(new_nets)
    for _, _, old, target in moves:
        touched.update([old, target])
    for cell, (master, connections, _) in new_cells.items():
        touched.update(connections.values())
    for name in removed:
        touched.update(layout.cells[name][1].values())
    touched.discard(None)
    removed_nets = set()
    for name in removed:
        master, pins = layout.cells[name]
        for pin, net in pins.items():
            if pin_direction(liberty, master, pin) == "output":
                removed_nets.add(net)
    power = {"VDD", "VSS"}
    touched -= power

    # Check the patched layout on the patterns: every endpoint must carry the patched netlist's values
    print("eco_patch: checking the patched layout against the patched netlist on the patterns", flush=True)
    cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items() if name not in removed}
    for instance, pin, old, target in moves:
        cells[instance][1][pin] = target
    for cell, (master, connections, _) in new_cells.items():
        cells[cell] = (master, dict(connections))
    result = Design(None, liberty, base.source_of, parsed=(layout.ports, cells))
    result.simulate(args.words)
    result_points = result.endpoints()
    inserted = tuple(f"{port}[" for port in args.inserted_ports) + tuple(args.inserted_ports)
    wrong = sorted(point for point, net in patched_points.items()
                   if point in result_points and result.net_hash(result_points[point]) != patched.net_hash(net)
                   and not (point[0] == "port" and point[1].startswith(inserted)))
    missing = sorted(point for point in patched_points if point not in result_points)
    if wrong or missing:
        raise SystemExit(f"eco_patch: the patched layout differs from the patched netlist at {len(wrong)} endpoints "
                         f"and lacks {len(missing)}: {(wrong + missing)[:10]}")
    print(f"eco_patch: all {len(patched_points)} endpoints of the patched layout agree on the patterns", flush=True)

    # Tcl for the ECO stage
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the patched netlist: do not edit\n\n")
        out.write("# new cells and their output nets\n")
        for cell, (master, connections, source) in new_cells.items():
            out.write(f"eco_cell {tcl_name(cell)} {master}\n")
        for net in new_nets:
            out.write(f"eco_net {tcl_name(net)}\n")
        out.write("\n# connections of the new cells\n")
        for cell, (master, connections, source) in new_cells.items():
            for pin, net in sorted(connections.items()):
                out.write(f"eco_connect {tcl_name(cell)} {pin} {tcl_name(net)}\n")
        out.write("\n# endpoints moved to their new cones\n")
        for instance, pin, old, target in moves:
            out.write(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(target)}\n")
        out.write("\n# cells that drive nothing any more\n")
        for name in removed:
            out.write(f"eco_remove {tcl_name(name)}\n")
        out.write("\n# nets whose pins change\n")
        for net in sorted(touched - removed_nets):
            out.write(f"eco_touched {tcl_name(net)}\n")

    # Report
    units = collections.Counter(identity.split("/")[0] for identity, _ in changed)
    with open(args.report, "w") as out:
        out.write(f"endpoints changed      {len(changed)}\n")
        out.write(f"cells added            {len(new_cells)}\n")
        out.write(f"cells removed          {len(removed)}\n")
        out.write(f"nets added             {len(new_nets)}\n")
        out.write(f"nets reused            {len(set(reused.values()))}\n")
        out.write(f"nets with new pins     {len(touched - removed_nets)}\n")
        out.write("changed endpoints by unit\n")
        for unit, count in sorted(units.items()):
            out.write(f"  {unit:20s} {count}\n")
        out.write("changed endpoints\n")
        for identity, pin in changed:
            out.write(f"  {identity} {pin}\n")
        out.write("cells added by master\n")
        for master, count in sorted(collections.Counter(m for m, _, _ in new_cells.values()).items()):
            out.write(f"  {master:28s} {count}\n")
    print(open(args.report).read().split("changed endpoints\n")[0], end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
