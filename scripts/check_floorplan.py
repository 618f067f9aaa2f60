#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed layout."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

PIN_SIDES = [
    ("coef_*", "west"),
    ("resid_*", "east"),
    ("s_axi_*", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("axi_phase", "north"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# Widest distance in um between the M8 straps of one rail, and from the die edge to the first
STRAP_GAP = 6.48
ORIENTATIONS = {"N", "FN"}
USERS_DECISIVE = 0.7
# Farthest a port register and the cells between it and its pin may stand from the pin (um, Manhattan),
# for the interfaces whose ports have a flop next to the pin; the rest are left out with their reason
PORT_REACH = 10.0
PORT_INTERFACES = ["coef_*", "resid_*", "s_axi_*", "axi_phase"]
PORTS_LEFT_OUT = [
    ("clk", "clock"),
    ("rst_n", "reset, synchronized inside"),
    ("s_axi_aresetn", "reset, synchronized inside"),
    ("scan_*", "shift at 5 ns with 2.0 ns outside"),
    ("test_mode", "static in every mode"),
]


class Report:
    def __init__(self, misses=None):
        self.failures = 0
        self.misses = misses or {}
        self.seen = set()

    def check(self, name, passed, detail):
        self.seen.add(name)
        if name in self.misses:
            if passed:
                print(f"FAIL  {name}: listed as a miss, but passes now ({detail}); take it off the list", flush=True)
                self.failures += 1
            else:
                print(f"MISS  {name}: {detail} (listed: {self.misses[name]})", flush=True)
            return
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1

    def unseen_misses(self):
        for name in sorted(set(self.misses) - self.seen):
            print(f"FAIL  {name}: listed as a miss, but no check has this name", flush=True)
            self.failures += 1

    def note(self, text):
        print(f"      {text}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(lef_dir):
    masters = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        pin = None
        use = None
        direction = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pin_x": [], "inputs": set(),
                                     "outputs": set(), "clocked": False}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "PIN":
                    pin, use, direction = words[1], "SIGNAL", None
                elif name and pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and pin and words[0] == "RECT" and use in ("SIGNAL", "CLOCK"):
                    masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use == "CLOCK":
                        masters[name]["clocked"] = True
                    elif use == "SIGNAL" and direction == "INPUT":
                        masters[name]["inputs"].add(pin)
                    elif use == "SIGNAL" and direction == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                    pin = None
    return masters


def read_clock_pins(lib_dir, names):
    """{master: clock pins} from the macros' Liberty views: the pins with 'clock : true'."""
    clocks = {}
    for name in sorted(names):
        path = os.path.join(lib_dir, f"{name}.lib")
        if not os.path.isfile(path):
            raise OSError(f"no Liberty view {path} to find the clock pins of {name}")
        with open(path) as handle:
            text = handle.read()
        found = set()
        for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text):
            body = text[match.end():match.end() + 400]
            if re.search(r"^[^{}]*?\bclock\s*:\s*true\b", body, re.S):
                found.add(match.group(1))
        if not found:
            raise ValueError(f"{path} names no clock pin of {name}")
        clocks[name] = found
    return clocks


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(v) / scale for v in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(count_x) * int(step_x) / scale, y))
    layout["rows"] = rows
    layout["row_box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                         max(b[2] for b in boxes), max(b[3] for b in boxes))

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        entry = {"master": match.group(2), "placed": None}
        if place:
            entry["placed"] = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components[match.group(1).replace("\\", "")] = entry
    layout["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = "+ SPECIAL" in item
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": special,
        }
    layout["pins"] = pins

    nets = {}
    signal_layers = set()
    for item in statements(text, "NETS"):
        head = item.split("+", 1)
        name = head[0].split()[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", item):
            signal_layers.add(layer)
    layout["nets"] = nets
    layout["signal_layers"] = signal_layers

    stripes = []
    for item in statements(text, "SPECIALNETS"):
        net = item.split()[1]
        for layer, width, shape, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+([^N+]*)", item):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", rest)
            if len(points) != 2 or int(width) == 0:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2 / scale
            xs = sorted([int(x1) / scale, int(x2) / scale])
            ys = sorted([int(y1) / scale, int(y2) / scale])
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            stripes.append({"net": net, "layer": layer, "shape": shape, "box": box})
    layout["stripes"] = stripes
    return layout


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def inside(inner, outer, margin=0.0):
    return (inner[0] >= outer[0] - margin and inner[1] >= outer[1] - margin
            and inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin)


def outline(component, masters):
    x, y, orient = component["placed"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(component, masters):
    master = masters[component["master"]]
    width = master["size"][0]
    west = sum(master["pin_x"]) / max(len(master["pin_x"]), 1) < width / 2
    orient = component["placed"][2]
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_settings(report, settings):
    report.check("signal layers", settings.get("MAX_ROUTING_LAYER") == "M7"
                 and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, M1 to M7 allowed")
    report.check("utilization target", settings.get("CORE_UTILIZATION_TARGET") == "63",
                 f"{settings.get('CORE_UTILIZATION_TARGET')}%, 63% planned")
    report.check("aspect target", settings.get("CORE_ASPECT") == "1.6",
                 f"{settings.get('CORE_ASPECT')}, 1.6 planned")
    report.check("scan chain count", settings.get("SCAN_CHAINS") == "16",
                 f"{settings.get('SCAN_CHAINS')}, 16 planned")


def check_outline(report, layout, masters, settings, stage):
    core = layout["row_box"]
    height_rows = max(int(r[1]) for r in layout["rows"])
    core = (core[0], core[1], core[2], core[1])
    row_height = min(masters.get(m, {"size": (0, 0.27)})["size"][1] for m in masters
                     if masters[m]["class"] == "CORE") or 0.27
    core = (core[0], layout["row_box"][1], core[2], layout["row_box"][3] + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check("core aspect", abs(aspect - 1.6) <= 0.016, f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1")

    macro_area = 0.0
    cell_area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check("masters", False, f"{component['master']} not in the LEF files")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += area
    core_area = width * height
    planned = (float(settings["CORE_CELL_AREA"]) + macro_area) / 0.63
    report.check("core area", abs(core_area - planned) <= 0.01 * planned,
                 f"{core_area:.0f} um2, ({settings['CORE_CELL_AREA']} + {macro_area:.0f}) / 0.63 = {planned:.0f} um2")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if stage == "routed":
        report.check("utilization", abs(utilization - 63.0) <= 2.0, f"{utilization:.1f}%, 63% +- 2 once routed")
    else:
        report.check("utilization", utilization <= 63.5, f"{utilization:.1f}%, at most 63% before the tree and repair")
    return core


def check_macros(report, layout, masters, settings, core, lib_dir):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    channel = float(settings["MACRO_CHANNEL"])
    edge_channel = float(settings["MACRO_EDGE_CHANNEL"])
    macros = {name: c for name, c in layout["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    report.check("macro count", len(macros) == 41, f"{len(macros)} macros, 41 planned")
    boxes = {}
    for name, component in sorted(macros.items()):
        if component["placed"] is None:
            report.check("macro placed", False, name)
            continue
        boxes[name] = outline(component, masters)

    unplaced = [n for n, c in macros.items() if c["placed"] is None]
    report.check("macros placed", not unplaced, f"{len(boxes)} placed" + (f", not {unplaced[:3]}" if unplaced else ""))

    turned = [f"{n} {macros[n]['placed'][2]}" for n in boxes if macros[n]["placed"][2] not in ORIENTATIONS]
    report.check("macro orientation", not turned, "R0 or MY only" + (f", not {turned[:3]}" if turned else ""))

    outside = [n for n, b in boxes.items() if not inside(b, core)]
    report.check("macros in core", not outside, f"{len(boxes) - len(outside)} of {len(boxes)}"
                 + (f", outside: {outside[:3]}" if outside else ""))

    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macro overlap", not clashes, f"{len(clashes)} pairs" + (f", such as {clashes[0]}" if clashes else ""))

    # A pin edge facing the die's edge keeps the edge channel from it, a column's back the narrower one
    back_channel = float(settings["MACRO_BACK_CHANNEL"])
    near_edge = []
    for name, b in boxes.items():
        side = pin_edge(macros[name], masters)
        gaps = {"west": (b[0] - core[0], edge_channel if side == "west" else back_channel),
                "east": (core[2] - b[2], edge_channel if side == "east" else back_channel),
                "south": (b[1] - core[1], edge_channel), "north": (core[3] - b[3], edge_channel)}
        near_edge += [f"{name} {gap:.2f} um from the {edge} edge, {least} um needed"
                      for edge, (gap, least) in gaps.items() if gap < least - 0.01]
    report.check("channels at the die's edge", not near_edge,
                 f"{edge_channel} um before a pin edge, {back_channel} um behind a column"
                 + (f", but {near_edge[:3]}" if near_edge else ""))

    blocked = []
    for name, box in boxes.items():
        side = pin_edge(macros[name], masters)
        strip = (box[0] - channel, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + channel, box[3])
        for other, other_box in boxes.items():
            if other != name and overlaps(strip, other_box, -0.01):
                blocked.append(f"{name} ({side}) by {other}")
    report.check("macro pin channels", not blocked, f"{channel} um free before every pin edge"
                 + (f", blocked: {blocked[:2]}" if blocked else ""))

    intruders = []
    for name, component in layout["components"].items():
        if name in macros or component["placed"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            continue
        box = outline(component, masters)
        for macro, macro_box in boxes.items():
            keep_out = (macro_box[0] - halo_x, macro_box[1] - halo_y, macro_box[2] + halo_x, macro_box[3] + halo_y)
            if overlaps(box, keep_out, -0.001):
                intruders.append(f"{name} at {macro}")
                break
    report.check("macro keep-out", not intruders, f"no cell within {halo_x} x {halo_y} um of a macro"
                 + (f", but {len(intruders)}: {intruders[:2]}" if intruders else ""))

    # Users: cells on the macros' signal nets, east or west of the macro's centre. The nets of the
    # clock pins are left out: before the tree a macro's clock net joins every register of its unit
    # (1,021 pins on the transpose unit's gated clock), after it a leaf of the tree, and neither
    # says which side the macro's data and control come from (review row D11).
    clock_pins = read_clock_pins(lib_dir, {c["master"] for c in macros.values()})
    location = {n: c["placed"] for n, c in layout["components"].items() if c["placed"]}
    users = {name: [0, 0] for name in boxes}
    clock_nets = set()
    for net, connections in layout["nets"].items():
        members = [inst for inst, _ in connections if inst in boxes]
        if not members:
            continue
        for macro in set(members):
            pins = {pin for inst, pin in connections if inst == macro}
            if pins <= clock_pins[macros[macro]["master"]]:
                clock_nets.add(net)
                continue
            centre = (boxes[macro][0] + boxes[macro][2]) / 2
            for inst, _ in connections:
                if inst != macro and inst in location and inst not in boxes:
                    users[macro][location[inst][0] > centre] += 1
    wrong = []
    undecided = 0
    for name, (west, east) in users.items():
        total = west + east
        if not total:
            continue
        side = pin_edge(macros[name], masters)
        if east >= USERS_DECISIVE * total and side != "east":
            wrong.append(f"{name}: {east} of {total} user pins east, pins {side}")
        elif west >= USERS_DECISIVE * total and side != "west":
            wrong.append(f"{name}: {west} of {total} user pins west, pins {side}")
        elif max(east, west) < USERS_DECISIVE * total:
            undecided += 1
    report.check("macro pins face their users", not wrong,
                 f"{len(users) - undecided} macros with {USERS_DECISIVE:.0%} of their users on one side"
                 + (f", wrong: {wrong[:2]}" if wrong else ""))
    if undecided:
        report.note(f"{undecided} macros have users on both sides")
    report.note(f"{len(clock_nets)} macro clock nets left out of the users")


def check_pins(report, layout):
    die = layout["die"]
    sides = {}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            report.check("pin placed", False, name)
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get)
    wrong = []
    unlisted = []
    for name, side in sorted(sides.items()):
        base = name.split("[")[0]
        wanted = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatch(base, pattern)), None)
        if wanted is None:
            unlisted.append(name)
        elif wanted != side:
            wrong.append(f"{name} {side}, not {wanted}")
    report.check("pin sides", not wrong and not unlisted, f"{len(sides)} ports"
                 + (f", wrong: {wrong[:3]}" if wrong else "") + (f", unlisted: {unlisted[:3]}" if unlisted else ""))
    layers = [f"{n} {p['layer']}" for n, p in layout["pins"].items()
              if not p["special"] and LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index("M7")]
    report.check("pin layers", not layers, "M7 or below" + (f", not {layers[:3]}" if layers else ""))
    clock = layout["pins"].get("clk", {}).get("at")
    middle = (die[0] + die[2]) / 2
    report.check("clock pin", clock is not None and abs(clock[0] - middle) <= 0.05 * (die[2] - die[0])
                 and sides.get("clk") == "north",
                 f"clk at x {clock[0] if clock else 'none'}, middle of the north edge {middle:.1f}")


def centre(component, masters):
    box = outline(component, masters)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def port_path(name, layout, masters):
    """Cells from a port to its register: through buffers and inverters, and for an input through one
    gate more where that gate loads at most two registers (a hold enable)."""
    components = layout["components"]
    nets_of = layout["nets_of"]
    net_of_pin = layout["net_of_pin"]

    def kind(inst):
        master = masters[components[inst]["master"]]
        if master["class"].startswith("BLOCK"):
            return "macro"
        if master["clocked"]:
            return "register"
        if len(master["inputs"]) == 1 and len(master["outputs"]) == 1:
            return "repeater"
        return "gate"

    def is_output(inst, pin):
        return pin in masters[components[inst]["master"]]["outputs"]

    connections = layout["nets"].get(name, [])
    input_port = not any(inst != "PIN" and is_output(inst, pin) for inst, pin in connections)
    cells, todo = [], [name]
    while todo:
        net = todo.pop()
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN" or is_output(inst, pin) == input_port or inst in cells or kind(inst) == "macro":
                continue
            cells.append(inst)
            if kind(inst) == "repeater":
                todo += [n for p, n in nets_of[inst].items() if is_output(inst, p) == input_port]
    if input_port:
        for gate in [c for c in cells if kind(c) == "gate"]:
            registers = [inst for out in masters[components[gate]["master"]]["outputs"]
                         for inst, pin in layout["nets"].get(net_of_pin.get((gate, out)), [])
                         if inst != "PIN" and kind(inst) == "register" and not is_output(inst, pin)]
            if len(registers) <= 2:
                cells += registers
    return input_port, cells


def index_nets(layout):
    layout["nets_of"] = {}
    layout["net_of_pin"] = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                layout["nets_of"].setdefault(inst, {})[pin] = net
                layout["net_of_pin"][(inst, pin)] = net


def check_ports(report, layout, masters):
    index_nets(layout)
    far, missing, unloaded, rows = [], [], [], {}
    for name, pin in sorted(layout["pins"].items()):
        base = name.split("[")[0]
        if pin["special"] or any(fnmatch.fnmatch(base, p) for p, _ in PORTS_LEFT_OUT) \
                or not any(fnmatch.fnmatch(base, p) for p in PORT_INTERFACES):
            continue
        input_port, cells = port_path(name, layout, masters)
        placed = [c for c in cells if layout["components"][c]["placed"]]
        if not cells:
            unloaded.append(name)
            continue
        if len(placed) < len(cells) or pin["at"] is None:
            missing.append(name)
            continue
        distance = max(abs(x - pin["at"][0]) + abs(y - pin["at"][1])
                       for x, y in (centre(layout["components"][c], masters) for c in placed))
        interface = next(p for p in PORT_INTERFACES if fnmatch.fnmatch(base, p))
        rows.setdefault(interface, []).append((distance, name))
        if distance > PORT_REACH:
            far.append(f"{name} {distance:.1f} um")
    for interface, distances in rows.items():
        distances.sort()
        report.note(f"{interface:10s} {len(distances):3d} ports, port register at median "
                    f"{distances[len(distances) // 2][0]:.1f} um, farthest {distances[-1][0]:.1f} um ({distances[-1][1]})")
    if unloaded:
        report.note(f"{len(unloaded)} inputs load no cell: {', '.join(unloaded)}")
    for pattern, reason in PORTS_LEFT_OUT:
        report.note(f"{pattern:10s} left out: {reason}")
    report.check("port registers next to their pins", not far and not missing and rows,
                 f"{sum(len(d) for d in rows.values()) - len(far)} of {sum(len(d) for d in rows.values())} "
                 f"ports within {PORT_REACH:.0f} um"
                 + (f", farther: {far[:4]}" if far else "") + (f", no placed register: {missing[:4]}" if missing else ""))


def check_scan(report, layout, settings):
    components = layout["components"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    loads = {}
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("Y", "QN") or (inst == "PIN" and pin.startswith("scan_in")):
                driver[net] = (inst, pin)
    output_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if pin in ("Y", "QN"):
                output_net[inst] = net

    # Follow a net through buffers and inverters to the scan inputs and ports that it reaches
    def reach(net):
        found, ports, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif inst in scan_flops and pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB|CKINV|CKBUF)", components.get(inst, {}).get("master", "")) and pin == "A":
                    if inst in output_net:
                        todo.append(output_net[inst])
        return found, ports

    net_of_port = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of_port.setdefault(pin, []).append(net)

    chains = []
    seen = set()
    broken = []
    count = int(settings["SCAN_CHAINS"])
    for chain in range(count):
        net = net_of_port.get(f"scan_in[{chain}]", [None])[0]
        flops = []
        reached_end = False
        while net is not None:
            followers, ports = reach(net)
            if f"scan_out[{chain}]" in ports:
                reached_end = True
                break
            followers = [f for f in followers if f not in seen]
            if len(followers) != 1:
                if followers:
                    broken.append(f"chain {chain} forks after {len(flops)} flops")
                break
            seen.add(followers[0])
            flops.append(followers[0])
            net = output_net.get(followers[0])
        if not flops or not reached_end:
            broken.append(f"chain {chain} ends after {len(flops)} flops short of scan_out[{chain}]")
        chains.append(flops)
    lengths = [len(c) for c in chains]
    report.check("scan chains traced", not broken, f"{count} chains from scan_in to scan_out"
                 + (f", {broken[:2]}" if broken else ""))
    report.check("scan chain balance", lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                 f"{min(lengths)} to {max(lengths)} flops" if lengths else "none")
    report.check("scan flops stitched", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops in chains")

    ends = [c[-1] for c in chains if c and re.search(r"sync", c[-1])]
    report.check("chain ends", not ends, "no chain ends on a synchronizer" + (f", but {ends}" if ends else ""))

    left = sorted(n for n, c in components.items()
                  if re.match(r"(DFF|DHL|DLL|ASYNC)", c["master"]) and not n.startswith("u_clk_rst/")
                  and not c["master"].startswith("DFFASRH"))
    report.check("flops left out of scan", not left, "only the clock and reset unit and asynchronous flops"
                 + (f", but {len(left)}: {left[:3]}" if left else ""))

    enable = net_of_port.get("scan_en", [None])[0]
    direct = [inst for inst, pin in layout["nets"].get(enable, []) if pin == "SE"]
    report.check("scan enable tree", len(direct) <= 64, f"the scan_en port drives {len(direct)} scan flops directly")


def check_grid(report, layout, masters):
    stripes = [s for s in layout["stripes"] if s["shape"] in ("STRIPE", "RING", "FOLLOWPIN", "COREWIRE")]
    by_layer = {}
    for stripe in stripes:
        by_layer.setdefault(stripe["layer"], []).append(stripe)
    for layer in ("M7", "M8", "M9"):
        nets = {s["net"] for s in by_layer.get(layer, [])}
        report.check(f"{layer} straps", {"VDD", "VSS"} <= nets, f"{len(by_layer.get(layer, []))} shapes on {sorted(nets)}")
    # The M8 straps cross the whole die from west to east, no more than STRAP_GAP apart for each rail
    die = layout["die"]
    gaps = {}
    for net in ("VDD", "VSS"):
        ys = sorted((s["box"][1] + s["box"][3]) / 2 for s in by_layer.get("M8", [])
                    if s["net"] == net and s["box"][0] <= die[0] + 0.5 and s["box"][2] >= die[2] - 0.5)
        edges = [ys[0] - die[1], *(b - a for a, b in zip(ys, ys[1:])), die[3] - ys[-1]] if ys else [die[3] - die[1]]
        gaps[net] = (len(ys), max(edges))
    report.check("M8 straps across the die", all(count and gap <= STRAP_GAP + 0.005 for count, gap in gaps.values()),
                 ", ".join(f"{net} {count} straps, widest gap {gap:.2f} um" for net, (count, gap) in gaps.items())
                 + f", at most {STRAP_GAP} um")
    macro_boxes = [outline(c, masters) for c in layout["components"].values()
                   if c["placed"] and masters.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    stray = [s for layer in ("M5", "M6") for s in by_layer.get(layer, [])
             if not any(inside(s["box"], box, 1.0) for box in macro_boxes)]
    report.check("M5 and M6 straps over macros", not stray, f"{sum(len(by_layer.get(l, [])) for l in ('M5', 'M6'))} shapes"
                 + (f", {len(stray)} away from macros" if stray else ""))
    others = [l for l in ("M3", "M4") if by_layer.get(l)]
    report.check("no straps on M3, M4", not others, f"straps on {others}" if others else "none")
    high = sorted(l for l in layout["signal_layers"] if LAYER_ORDER.index(l) > LAYER_ORDER.index("M7"))
    report.check("signal wiring", not high, "M7 or below" + (f", but on {high}" if high else "")
                 + ("" if layout["signal_layers"] else " (not routed yet)"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"),
                        help="folder of the macros' Liberty views, which name their clock pins")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--misses", help="file of known misses, a check name and its reason on each line, split by a tab")
    args = parser.parse_args()

    # known misses, which are reported but do not fail the run
    misses = {}
    if args.misses:
        if not os.path.isfile(args.misses):
            print(f"FAIL  input: {args.misses} is missing")
            return 1
        with open(args.misses) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
                    print(f"FAIL  input: {args.misses} line {number} is not a check name and a reason split by a tab")
                    return 1
                misses[fields[0].strip()] = fields[1].strip()
    report = Report(misses)
    for path in (args.def_file, args.config, args.lef_dir, args.lib_dir):
        if not os.path.exists(path):
            print(f"FAIL  input: {path} is missing")
            return 1
    print(f"reading {args.lef_dir}", flush=True)
    masters = read_lefs(args.lef_dir)
    print(f"reading {args.def_file}", flush=True)
    layout = read_def(args.def_file)
    settings = read_settings(args.config)
    print(f"{len(layout['components'])} components, {len(layout['nets'])} nets, {len(layout['pins'])} pins", flush=True)

    check_settings(report, settings)
    core = check_outline(report, layout, masters, settings, args.stage)
    check_macros(report, layout, masters, settings, core, args.lib_dir)
    check_pins(report, layout)
    check_ports(report, layout, masters)
    check_scan(report, layout, settings)
    check_grid(report, layout, masters)
    report.unseen_misses()

    print(f"floorplan check: {report.failures} failed, {len(misses)} listed misses", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, AttributeError, IndexError, OSError) as error:
        print(f"FAIL  check could not run: {error!r}")
        sys.exit(1)
