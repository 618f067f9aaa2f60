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

    # Value of one cell output from the values of its input pins
    def evaluate(self, master, pin, pin_values, words):
        if not hasattr(self, "compiled"):
            self.compiled = {}
        key = (master, pin)
        if key not in self.compiled:
            function = self.liberty[master]["functions"].get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: {master} pin {pin} has no function in the Liberty files")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pin_values['\1']", expression)
            if expression.strip() in ("0", "1"):
                expression = f"constant({expression.strip()})"
            self.compiled[key] = compile(expression, master, "eval")
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        return eval(self.compiled[key], {"pin_values": pin_values, "constant": lambda bit: ~zeros if bit else zeros})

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


# Rebuild late new cones from the layout's own cones (see main)
def rectify(args, liberty, layout, patched, source_of, new_cells, new_nets, moves, built, reused):
    words = args.words
    arrival = {}
    for line in open(args.arrivals):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise SystemExit(f"eco_patch: {args.arrivals}: cannot read the line {line!r}")
        arrival[unescape(fields[0])] = float(fields[1])
    origin = {net: source for source, net in built.items() if net in new_nets}

    def values_of(net):
        if net in new_nets:
            return patched.values[origin[net]]
        return layout.values[net]

    # Arrival estimate of a new net: its latest input and one cell delay for each new cell
    estimates = {}

    def estimate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in estimates:
                stack.pop()
                continue
            if current not in new_nets:
                estimates[current] = arrival.get(current, 0.0)
                stack.pop()
                continue
            cell, _ = new_nets[current]
            master, connections, _ = new_cells[cell]
            inputs = [n for p, n in connections.items() if pin_direction(liberty, master, p) != "output"]
            waiting = [n for n in inputs if n not in estimates]
            if waiting:
                stack.extend(waiting)
                continue
            estimates[current] = max([estimates[n] for n in inputs] or [0.0]) + args.level_ps
            stack.pop()
        return estimates[net]

    # Nets that can stand in for an old net: the new nets, and the layout nets that carry patched nets
    candidates = sorted(set(origin) | set(reused.values()))
    candidate_bits = numpy.stack([values_of(net) for net in candidates]).view(numpy.uint8)
    position = {net: index for index, net in enumerate(layout.order)}
    patched_hashes = set(patched.signatures.values())

    candidate_values = numpy.stack([values_of(net) for net in candidates])

    # Leaves (registers, ports and macro pins) that a net depends on
    supports = {}

    def support(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in supports:
                stack.pop()
                continue
            if current in new_nets:
                cell, _ = new_nets[current]
                master, connections, _ = new_cells[cell]
                inputs = [n for p, n in connections.items() if pin_direction(liberty, master, p) != "output"]
            elif combinational(current):
                inputs = inputs_of(current)
            else:
                supports[current] = frozenset([current])
                stack.pop()
                continue
            waiting = [n for n in inputs if n not in supports]
            if waiting:
                stack.extend(waiting)
                continue
            supports[current] = frozenset().union(*[supports[n] for n in inputs])
            stack.pop()
        return supports[net]

    targets = collections.OrderedDict()
    for instance, pin, old, target in moves:
        if target in new_nets and old in layout.driver:
            targets.setdefault((old, target), []).append((instance, pin))

    def inputs_of(net):
        name, _ = layout.driver[net]
        master, pins_of = layout.cells[name]
        return [n for p, n in pins_of.items() if pin_direction(liberty, master, p) != "output"]

    def combinational(net):
        return net in layout.driver and not layout.sequential(layout.driver[net][0])

    # Substitutions that make the old cone carry the new signal, best estimate first
    def options(old, target):
        wanted = values_of(target)
        cone = []
        depth = {old: 0}
        queue = collections.deque([old])
        while queue and len(depth) < 4000:
            net = queue.popleft()
            cone.append(net)
            if not combinational(net):
                continue
            for input_net in inputs_of(net):
                if input_net not in depth:
                    depth[input_net] = depth[net] + 1
                    queue.append(input_net)
        nearby = [net for net in cone if 0 < depth[net] <= 8]
        cone.sort(key=lambda net: position.get(net, -1))
        inside = set(cone)
        feeds = collections.defaultdict(list)
        for later in cone:
            if combinational(later):
                for input_net in inputs_of(later):
                    if input_net in inside:
                        feeds[input_net].append(later)

        def region_of(substitution):
            depends = set(substitution)
            stack = list(substitution)
            while stack:
                for later in feeds.get(stack.pop(), []):
                    if later not in depends:
                        depends.add(later)
                        stack.append(later)
            return sorted(depends - set(substitution), key=lambda later: position[later])

        def carries(substitution, region):
            values = {net: values_of(substitute) for net, substitute in substitution.items()}
            for later in region:
                name, output_pin = layout.driver[later]
                master, pins_of = layout.cells[name]
                pin_values = {p: values.get(n, layout.values.get(n)) for p, n in pins_of.items()
                              if pin_direction(liberty, master, p) != "output"}
                values[later] = layout.evaluate(master, output_pin, pin_values, words)
            return old in values and numpy.array_equal(values[old], wanted)

        def simulate_region(fixed, region):
            values = dict(fixed)
            for later in region:
                name, output_pin = layout.driver[later]
                master, pins_of = layout.cells[name]
                pin_values = {p: values.get(n, layout.values.get(n)) for p, n in pins_of.items()
                              if pin_direction(liberty, master, p) != "output"}
                values[later] = layout.evaluate(master, output_pin, pin_values, words)
            return values[old]

        def ranked(net, indices):
            ranks = []
            bits = layout.values[net].view(numpy.uint8)
            for index in indices:
                substitute = candidates[index]
                if substitute in inside:
                    continue
                distance = int(numpy.unpackbits(candidate_bits[index] ^ bits).sum())
                ranks.append((not support(net) <= support(substitute), distance, substitute))
            return sorted(ranks)

        trials = []
        # one net of the cone: a candidate must give the endpoint's new values wherever the net is seen there
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        ones = ~zeros
        for net in nearby:
            if arrival.get(net, 0.0) > arrival.get(old, 0.0) - 2 * args.level_ps:
                continue
            region = region_of({net: None})
            if old not in region:
                continue
            high = simulate_region({net: ones}, region)
            low = simulate_region({net: zeros}, region)
            observed = high ^ low
            if ((~observed) & (high ^ wanted)).any():
                continue
            required = ~(high ^ wanted)
            valid = numpy.nonzero(~((candidate_values ^ required) & observed).any(axis=1))[0]
            # Where the patterns never show the net at the endpoint, only a net that depends on all that
            # it depends on is taken, and ABC decides
            choices = [choice for choice in ranked(net, valid) if observed.any() or not choice[0]]
            for apart, distance, substitute in choices[:3]:
                trials.append(({net: substitute}, apart, distance))
        # the first nets of the cone whose values no patched net carries, each by its best new net
        frontier = [net for net in cone if layout.signatures[net] not in patched_hashes and net != old
                    and (not combinational(net) or all(layout.signatures[n] in patched_hashes for n in inputs_of(net)))]
        substitution = {}
        apart = False
        for net in frontier:
            bits = layout.values[net].view(numpy.uint8)
            distance = numpy.unpackbits(candidate_bits ^ bits, axis=1).sum(axis=1)
            close = [index for index in numpy.argsort(distance, kind="stable")[:20]
                     if 0 < distance[index] <= 64 * words // 4]
            best = ranked(net, close)[:1]
            if not best:
                substitution = {}
                break
            apart = apart or best[0][0]
            substitution[net] = best[0][2]
        if substitution:
            trials.append((substitution, apart, 0))
        found = []
        for substitution, apart, distance in trials:
            region = region_of(substitution)
            if old not in region or not carries(substitution, region):
                continue
            # each old cell keeps its delay in the layout, from its latest input to its output
            times = {net: estimate(substitute) for net, substitute in substitution.items()}
            for later in region:
                inputs = inputs_of(later)
                delay = arrival.get(later, 0.0) - max(arrival.get(n, 0.0) for n in inputs)
                times[later] = max(times.get(n, arrival.get(n, 0.0)) for n in inputs) + delay
            after = times[old]
            cells = len({layout.driver[later][0] for later in region})
            found.append(((apart, after, cells, distance), substitution, region))
        found.sort(key=lambda option: option[0])
        return found

    plans = {}
    for (old, target), pins in targets.items():
        before = estimate(target)
        if before < args.late_ps:
            continue
        found = [option for option in options(old, target) if option[0][1] <= before - 10.0]
        if not found:
            print(f"eco_patch: {target} (estimate {before:.0f} ps): the layout's cone of {old} gives no earlier "
                  f"rebuild", flush=True)
            continue
        plans[(old, target)] = (before, found)

    # Copy the old cells from the replaced nets to the endpoint, with the new nets in their place
    def copy_region(substitution, region, tag, cells_now, nets_now):
        copies = {}
        copied_nets = {}
        for later in region:
            name, output_pin = layout.driver[later]
            if name not in copies:
                unit = name.split("/")[0] + "/" if "/" in name else ""
                copies[name] = f"{unit}{args.prefix}{tag}_{len(copies) + 1}"
            copied_nets[later] = f"{copies[name]}_{output_pin}"
        for name, cell in copies.items():
            master, pins_of = layout.cells[name]
            connections = {}
            for pin, net in pins_of.items():
                if pin_direction(liberty, master, pin) == "output":
                    if net in copied_nets:
                        connections[pin] = copied_nets[net]
                        nets_now[copied_nets[net]] = (cell, pin)
                else:
                    connections[pin] = substitution.get(net, copied_nets.get(net, net))
            cells_now[cell] = (master, connections, ("layout", name))
        return copied_nets

    def check_design(cells_now, moves_now):
        cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
        for instance, pin, old, target in moves_now:
            cells[instance][1][pin] = target
        for cell, (master, connections, _) in cells_now.items():
            cells[cell] = (master, dict(connections))
        check = Design(None, liberty, source_of, parsed=(layout.ports, cells))
        check.simulate(words)
        return check

    # Prove every option of every signal at once, each in a trial copy, and take the best proved one
    trial_cells = dict(new_cells)
    trial_nets = dict(new_nets)
    trials = []
    for index, ((old, target), (before, found)) in enumerate(plans.items()):
        for rank, (_, substitution, region) in enumerate(found[:20]):
            copied = copy_region(substitution, region, f"trial_{index}_{rank}", trial_cells, trial_nets)
            trials.append(((old, target), rank, copied[old]))
    if not trials:
        print("eco_patch: no cone rebuilt from the layout's", flush=True)
        return new_cells, new_nets, moves
    check = check_design(trial_cells, moves)
    equal = prove_endpoints(check, patched, [(fixed, origin[key[1]]) for key, _, fixed in trials],
                            f"{args.work}/rebuilt_trials", args.abc)
    chosen = {}
    for (key, rank, _), same in zip(trials, equal):
        if same and key not in chosen:
            chosen[key] = rank
    print(f"eco_patch: ABC proved {sum(equal)} of {len(trials)} options, for {len(chosen)} of {len(plans)} signals",
          flush=True)

    cells_now = {cell: (master, dict(connections), source) for cell, (master, connections, source) in new_cells.items()}
    nets_now = dict(new_nets)
    fixes = {}
    for index, (key, rank) in enumerate(chosen.items()):
        old, target = key
        before, found = plans[key]
        (apart, after, cells_copied, distance), substitution, region = found[rank]
        copied = copy_region(substitution, region, f"rebuilt_{index + 1}", cells_now, nets_now)
        fixes[target] = copied[old]
        replaced = ", ".join(f"{substitute} for {net}" for net, substitute in substitution.items())
        print(f"eco_patch: {target} (estimate {before:.0f} ps) rebuilt from the layout's cone of {old}, "
              f"{cells_copied} cells copied, estimate {after:.0f} ps: {replaced}", flush=True)
    moves_now = [(instance, pin, old, fixes.get(target, target)) for instance, pin, old, target in moves]

    # Sweep the new cells that nothing uses any more
    used = set()
    stack = [target for _, _, _, target in moves_now]
    while stack:
        net = stack.pop()
        if net in used:
            continue
        used.add(net)
        if net in nets_now:
            cell, _ = nets_now[net]
            master, connections, _ = cells_now[cell]
            stack.extend(n for p, n in connections.items() if pin_direction(liberty, master, p) != "output")
    kept_cells = {cell for net, (cell, _) in nets_now.items() if net in used}
    dropped = len(cells_now) - len(kept_cells)
    cells_now = {cell: value for cell, value in cells_now.items() if cell in kept_cells}
    nets_now = {net: value for net, value in nets_now.items() if value[0] in kept_cells and net in used}
    for cell, (master, connections, source) in cells_now.items():
        for pin in [p for p, n in connections.items()
                    if pin_direction(liberty, master, p) == "output" and n not in nets_now]:
            del connections[pin]
    if not fixes:
        print("eco_patch: no cone rebuilt from the layout's", flush=True)
        return new_cells, new_nets, moves

    # Prove the chosen ones again as they stand in the patch
    check = check_design(cells_now, moves_now)
    pairs = [(fixed, origin[target]) for target, fixed in fixes.items()]
    equal = prove_endpoints(check, patched, pairs, f"{args.work}/rebuilt_proof", args.abc)
    if not all(equal):
        raise SystemExit(f"eco_patch: ABC did not prove {equal.count(False)} rebuilt signals equal to the patched "
                         f"netlist: {[pair for pair, same in zip(pairs, equal) if not same][:5]}")
    print(f"eco_patch: {len(fixes)} cones rebuilt from the layout's and proved, {dropped} new cells no longer used",
          flush=True)
    return cells_now, nets_now, moves_now


# Map the new cells of some units again with ABC for delay alone (see main)
def remap(args, liberty, layout, source_of, new_cells, new_nets, moves):
    import fnmatch
    import os
    import subprocess
    words = args.words
    units = tuple(unit + "/" for unit in args.remap_units)
    chosen = {cell for cell, (master, connections, source) in new_cells.items()
              if cell.startswith(units) and not isinstance(source, tuple)}
    if not chosen:
        print("eco_patch: no new cells to map again", flush=True)
        return new_cells, new_nets
    work = os.path.join(args.work, "remap")
    os.makedirs(work, exist_ok=True)

    # The library: combinational cells of the new cells' threshold voltage that the flow may use
    library = os.path.join(work, "cells.lib")
    with open(library, "w") as out:
        header = True
        for path in args.lib:
            if args.threshold_suffix.strip("_") + "VT" not in path.split("/")[-1]:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
            starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
            if not starts:
                continue
            if header:
                out.write(text[:starts[0]])
                header = False
            for start in starts:
                depth = 0
                end = text.index("{", start)
                while True:
                    if text[end] == "{":
                        depth += 1
                    elif text[end] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                name = re.search(r'cell\s*\(\s*"?(\w+)', text[start:end]).group(1)
                if name not in liberty or liberty[name]["sequential"] or \
                        any(fnmatch.fnmatchcase(name, pattern) for pattern in args.remap_dont_use):
                    continue
                if sum(1 for direction in liberty[name]["pins"].values() if direction == "output") != 1:
                    continue
                out.write(text[start:end + 1] + "\n")
        out.write("}\n")

    # The chosen cells as one network: its inputs are the nets that they read and do not drive, and its
    # outputs the nets that other cells, moved endpoints or other new cells read
    driven = {}
    for cell in chosen:
        master, connections, _ = new_cells[cell]
        for pin, net in connections.items():
            if pin_direction(liberty, master, pin) == "output":
                driven[net] = (cell, pin)
    read_outside = set(target for _, _, _, target in moves)
    for cell, (master, connections, _) in new_cells.items():
        if cell not in chosen:
            read_outside.update(n for p, n in connections.items() if pin_direction(liberty, master, p) != "output")
    outputs = sorted(net for net in driven if net in read_outside)
    names = {}

    def name_of(net):
        return names.setdefault(net, f"s{len(names)}")

    lines = []
    inputs = set()
    for cell in sorted(chosen):
        master, connections, _ = new_cells[cell]
        pins = sorted(p for p in connections if pin_direction(liberty, master, p) != "output")
        for pin in pins:
            if connections[pin] not in driven:
                inputs.add(connections[pin])
        for pin, net in connections.items():
            if pin_direction(liberty, master, pin) == "output":
                lines.append(".names " + " ".join(name_of(connections[p]) for p in pins) + f" {name_of(net)}")
                lines.extend(function_rows(liberty[master]["functions"][pin], pins))
    with open(os.path.join(work, "cone.blif"), "w") as out:
        out.write(".model cone\n.inputs " + " ".join(name_of(n) for n in sorted(inputs)) + "\n")
        out.write(".outputs " + " ".join(name_of(n) for n in outputs) + "\n" + "\n".join(lines) + "\n.end\n")
    script = ("read_lib -w cells.lib; read_blif cone.blif; strash; dch -f; map; topo; buffer; upsize; dnsize; "
              "stime; write_verilog mapped.v")
    result = subprocess.run([args.abc, "-c", script], cwd=work, capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.exists(os.path.join(work, "mapped.v")):
        raise SystemExit(f"eco_patch: ABC failed to map the new cells: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    timing = re.findall(r"Gates =\s*(\d+).*?Delay =\s*([\d.]+) ps", re.sub(r"\x1b\[[0-9;]*m", "", result.stdout))

    # Read the mapped network back; an output that ABC ties to an input or a constant keeps its cells
    text = open(os.path.join(work, "mapped.v")).read()
    net_of = {name: net for net, name in names.items()}
    kept = set()
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        kept.add(net_of.get(left, left))
    if kept:
        print(f"eco_patch: ABC tied {len(kept)} outputs to an input or a constant, so the cells are kept", flush=True)
        return new_cells, new_nets
    mapped = []
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master not in liberty:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]]+)\s*\)", body))
        mapped.append((master, pins))
    counter = 0
    internal = {}
    cells_now = {cell: value for cell, value in new_cells.items() if cell not in chosen}
    nets_now = {net: value for net, value in new_nets.items() if net not in driven}
    unit = args.remap_units[0] + "/" if len(args.remap_units) == 1 else ""
    for master, pins in mapped:
        counter += 1
        cell = f"{unit}{args.prefix}map_{counter}"
        connections = {}
        for pin, name in pins.items():
            if name in net_of:
                net = net_of[name]
            else:
                net = internal.setdefault(name, f"{unit}{args.prefix}map_net_{len(internal) + 1}")
            connections[pin] = net
            if pin_direction(liberty, master, pin) == "output":
                nets_now[net] = (cell, pin)
        cells_now[cell] = (master, connections, None)
    missing = [net for net in outputs if net not in nets_now]
    if missing:
        raise SystemExit(f"eco_patch: the mapped network drives no {missing[:5]}")

    # Prove the mapped outputs equal to the cells they replace
    def design_of(cells_new):
        cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
        for instance, pin, old, target in moves:
            cells[instance][1][pin] = target
        for cell, (master, connections, _) in cells_new.items():
            cells[cell] = (master, dict(connections))
        design = Design(None, liberty, source_of, parsed=(layout.ports, cells))
        design.simulate(words)
        return design
    before = design_of(new_cells)
    after = design_of(cells_now)
    wrong = [net for net in outputs if after.net_hash(net) != before.net_hash(net)]
    if wrong:
        raise SystemExit(f"eco_patch: the mapped network differs on the patterns at {wrong[:5]}")
    equal = prove_endpoints(after, before, [(net, net) for net in outputs], os.path.join(work, "proof"), args.abc)
    if not all(equal):
        raise SystemExit(f"eco_patch: ABC did not prove {equal.count(False)} mapped outputs equal to the cells they "
                         f"replace")
    print(f"eco_patch: {len(chosen)} new cells of {', '.join(args.remap_units)} mapped again for delay into "
          f"{len(mapped)} ({'; '.join(f'{g} gates, {d} ps' for g, d in timing[-1:])} in ABC's own estimate), "
          f"{len(outputs)} outputs proved equal", flush=True)
    return cells_now, nets_now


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
    parser.add_argument("--arrivals", help="latest arrival of each net of the layout at the slow corner, in ps")
    parser.add_argument("--late-ps", type=float, default=750.0,
                        help="estimated arrival from which a new cone is rebuilt from the layout's own cone")
    parser.add_argument("--level-ps", type=float, default=40.0, help="delay estimate of one new cell")
    parser.add_argument("--remap-units", nargs="*", default=[], help="units whose new cells ABC maps again for delay")
    parser.add_argument("--remap-dont-use", nargs="*", default=[], help="patterns of cells that the new map leaves out")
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
        return new_cells, new_nets, reused, moves, pending, built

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

    new_cells, new_nets, reused, moves, pending, built = settle(changed, [], "reuse")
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
        new_cells, new_nets, reused, moves, pending, built = trial

    # Rebuild the late new cones from the layout's own. The copied cone of a changed signal follows the
    # patched netlist, which was timed without the layout's late arrivals, so it can put new cells behind
    # a late select. Where the old cone of the same signal becomes the new one by taking a new net in
    # place of one of its own earlier nets, the old cells from there on are copied with that input
    # changed, so the late inputs keep the path that the signed-off layout gave them.
    if args.arrivals:
        new_cells, new_nets, moves = rectify(args, liberty, layout, patched, base.source_of, new_cells, new_nets,
                                             moves, built, reused)
    else:
        print("eco_patch: no arrival times given, so no cone is rebuilt from the layout's", flush=True)

    # Map the new cells of the units whose cones stay deep once more, for delay alone. The patched
    # netlist's cones were mapped with the rest of their unit, where these paths were not the slowest.
    if args.remap_units:
        new_cells, new_nets = remap(args, liberty, layout, base.source_of, new_cells, new_nets, moves)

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
        out.write("\n# copies of layout cells, placed first where their originals stand\n")
        for cell, (master, connections, source) in new_cells.items():
            if isinstance(source, tuple):
                out.write(f"eco_near {tcl_name(cell)} {tcl_name(source[1])}\n")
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
