#!/usr/bin/env python3
"""Unit spread and wire length of a placed or routed layout."""

import argparse
import collections
import os
import re
import statistics
import sys

from check_floorplan import read_def, read_lefs

# Home box of each pass, from the west bound to the east bound: a unit's macros and which x of them
HOMES = {
    "u_pass1": (("u_lfnst", "west"), ("u_transpose", "middle")),
    "u_pass2": (("u_transpose", "middle"), ("u_pass2", "east")),
}
TRANSPOSE_SIDE = {"u_pass1": "west", "u_pass2": "east"}

# Register groups of a pass, in pipeline order
GROUPS = [
    ("issue and input", r"/(issue|vector|accept)_|/stall"),
    ("macro address", r"/(ram|next|table|side)_|/small_row"),
    ("fetch", r"/fetch_"),
    ("read capture", r"/word_"),
    ("multiplier operands", r"/operand_"),
    ("products", r"/product_"),
    ("accumulators", r"/accum_"),
    ("drain", r"/drain_|/credit"),
    ("butterfly sum", r"/total_"),
    ("clipped output queue", r"/queue_"),
]

# Data interfaces whose port nets are measured, by name prefix
PORT_INTERFACES = ("coef_", "resid_", "s_axi_")

# The macros' LEF leaves their clock pins as signals
MACRO_CLOCK_PINS = {"clk", "wclk", "rclk"}
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def read_pins(lef_dir):
    """{master: {pin: [direction, use, x, y]}}, each pin at the centre of its first shape."""
    pins = {}
    for name in sorted(n for n in os.listdir(lef_dir) if n.endswith(".lef")):
        master = pin = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    pins[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = ["INPUT", "SIGNAL", None, None]
                elif pin and words[0] in ("DIRECTION", "USE"):
                    pins[master][pin][words[0] == "USE"] = words[1]
                elif pin and words[0] == "RECT" and pins[master][pin][2] is None:
                    x1, y1, x2, y2 = (float(w) for w in words[1:5])
                    pins[master][pin][2:] = [(x1 + x2) / 2, (y1 + y2) / 2]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_paths(path, group, count):
    """Worst paths of one group: slack, start, end and the instances along the data path."""
    with open(path) as handle:
        blocks = handle.read().split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        found = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not found or found.group(1) != group or not slack:
            continue
        start, end = block.split()[0], re.search(r"Endpoint: (\S+)", block).group(1)
        arrival = block.split("data arrival time")[0].split("input external delay")[-1]
        cells = [m.group(1) for m in re.finditer(r"[\^v] (\S+)/\w+ \(\S+\)$", arrival, re.M)]
        cells = cells[cells.index(start):] if start in cells else [start] + cells
        paths.append((float(slack.group(1)), start, end, cells))
    return sorted(paths)[:count]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))] if ordered else 0.0


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(top)"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    for row in [header, ["-" * w for w in widths]] + rows:
        print("  " + "  ".join(str(v).rjust(w) if i else str(v).ljust(w) for i, (v, w) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--paths", help="setup path report whose worst paths are placed on this layout")
    parser.add_argument("--path-group", default="clk")
    parser.add_argument("--path-count", type=int, default=10)
    args = parser.parse_args()
    missing = [p for p in (args.def_file, args.lef_dir, args.paths) if p and not os.path.exists(p)]
    if missing:
        print(f"unit_spread: {missing[0]} is missing")
        return 1

    print(f"reading {args.lef_dir}", flush=True)
    masters = read_lefs(args.lef_dir)
    pins = read_pins(args.lef_dir)
    print(f"reading {args.def_file}", flush=True)
    layout = read_def(args.def_file)
    components = layout["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        print(f"unit_spread: masters not in {args.lef_dir}: {unknown[:5]}")
        return 1
    print(f"{len(components)} components, {len(layout['nets'])} nets", flush=True)

    # Place a pin, or a cell's centre when no pin is given
    def pin_at(inst, pin):
        if inst == "PIN":
            return layout["pins"][pin]["at"]
        x, y, orient = components[inst]["placed"]
        width, height = masters[components[inst]["master"]]["size"]
        _, _, px, py = pins[components[inst]["master"]].get(pin, (0, 0, None, None))
        px, py = (width / 2, height / 2) if px is None else (px, py)
        px = width - px if orient in ("FN", "S") else px
        py = height - py if orient in ("FS", "S") else py
        return x + px, y + py

    macros = {n: c for n, c in components.items() if c["placed"] and masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {n: c for n, c in components.items() if c["placed"] and n not in macros
             and not masters[c["master"]]["class"].startswith(SKIPPED_CLASSES) and not c["master"].startswith(("FILLER", "DECAP"))}
    centre = {n: pin_at(n, None) for n in cells}
    area = {n: masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for n, c in cells.items()}

    # Count each unit's cells and their spread
    by_unit = collections.defaultdict(list)
    for name in cells:
        by_unit[unit_of(name)].append(name)
    rows = []
    for unit, names in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        xs, ys = [centre[n][0] for n in names], [centre[n][1] for n in names]
        rows.append([unit, len(names), f"{sum(area[n] for n in names):.0f}"]
                    + [f"{percentile(v, s):.1f}" for v in (xs, ys) for s in (0.05, 0.5, 0.95)])
    table("Cells by unit (um)", ["unit", "cells", "um2", "x p5", "x p50", "x p95", "y p5", "y p50", "y p95"], rows)

    # Find the clock nets. A net is one when every sink is a clock pin: a LEF clock pin, a macro clock
    # pin, or an input of a cell without a clock pin (a tree buffer, the clock mux) whose outputs all
    # drive clock nets. This takes the unbuilt clocks of a placed layout and the whole tree of a routed one.
    sequential = {m for m, p in pins.items() if any(v[1] == "CLOCK" for v in p.values())}
    driver, sinks, supply, outputs = {}, {}, set(), collections.defaultdict(list)
    for net, connections in layout["nets"].items():
        sinks[net] = []
        for inst, pin in connections:
            direction, use = ("", "") if inst == "PIN" else pins[components[inst]["master"]].get(pin, ("INPUT", "SIGNAL"))[:2]
            if use in ("POWER", "GROUND"):
                supply.add(net)
            elif direction == "OUTPUT":
                driver[net] = inst
                outputs[inst].append(net)
            elif inst != "PIN":
                sinks[net].append((inst, pin))
    clock_sinks = {(i, p) for net in sinks for i, p in sinks[net]
                   if (p in MACRO_CLOCK_PINS if i in macros else pins[components[i]["master"]].get(p, ("", ""))[1] == "CLOCK")}
    clock_nets, changed = set(), True
    while changed:
        changed = False
        for net in sinks:
            if net in clock_nets or net in supply or not sinks[net] or not all(s in clock_sinks for s in sinks[net]):
                continue
            clock_nets.add(net)
            changed = True
            source = driver.get(net)
            if source and components[source]["master"] not in sequential and all(n in clock_nets for n in outputs[source]):
                clock_sinks.update((source, p) for p, v in pins[components[source]["master"]].items() if v[0] == "INPUT")
    print(f"{len(clock_nets)} clock nets and {len(supply)} supply nets left out", flush=True)

    # Measure each signal net and find the units it joins, leaving out the flow's cells at the top
    hpwl, joined, nets_of = {}, {}, collections.defaultdict(list)
    for net, connections in layout["nets"].items():
        if net in clock_nets or net in supply:
            continue
        placed = [(i, p) for i, p in connections
                  if (layout["pins"].get(p, {}).get("at") if i == "PIN" else components[i]["placed"])]
        if len(placed) < 2:
            continue
        xs, ys = zip(*(pin_at(i, p) for i, p in placed))
        hpwl[net] = max(xs) - min(xs) + max(ys) - min(ys)
        joined[net] = {unit_of(i) for i, _ in placed if i != "PIN"} - {"(top)"}
        for inst in {i for i, _ in placed if i in cells}:
            nets_of[inst].append(net)
    total = sum(hpwl.values())
    if not total:
        print("unit_spread: no signal net has two placed pins")
        return 1
    kinds, counts = collections.Counter(), collections.Counter()
    for net, length in hpwl.items():
        kind = ["flow cells and ports only", "inside one unit"][len(joined[net])] if len(joined[net]) < 2 else "between units"
        kinds[kind] += length
        counts[kind] += 1
    rows = [[kind, counts[kind], f"{length / 1000:.1f}", f"{100 * length / total:.1f}"] for kind, length in kinds.most_common()]
    table(f"Signal nets, {total / 1000:.1f} mm of HPWL", ["kind", "nets", "mm", "%"], rows)

    # Share the nets out, each net between units split evenly among them
    inside, between, share = collections.Counter(), collections.Counter(), collections.Counter()
    for net, length in hpwl.items():
        for unit in joined[net]:
            (inside if len(joined[net]) == 1 else between)[unit] += length
            share[unit] += length / len(joined[net])
    rows = [[u, f"{inside[u] / 1000:.2f}", f"{between[u] / 1000:.2f}", f"{100 * share[u] / total:.1f}"]
            for u, _ in share.most_common() if share[u] >= 0.001 * total]
    table("HPWL by unit (mm; between: nets that join it to other units)", ["unit", "inside", "between", "% of block"], rows)

    # Measure each data port's net from its pin to the centre of the farthest cell on it
    rows = []
    for interface in PORT_INTERFACES:
        reach = []
        for net, connections in layout["nets"].items():
            ports = [p for i, p in connections if i == "PIN" and p.startswith(interface)]
            placed = [i for i, _ in connections if i in centre]
            if ports and placed and layout["pins"][ports[0]]["at"]:
                px, py = layout["pins"][ports[0]]["at"]
                reach.append((max(abs(centre[i][0] - px) + abs(centre[i][1] - py) for i in placed), ports[0]))
        if not reach:
            print(f"unit_spread: no placed net of a {interface} port")
            return 1
        reach.sort()
        rows.append([interface, len(reach), f"{reach[len(reach) // 2][0]:.1f}", f"{reach[-1][0]:.1f}", reach[-1][1]])
    table("Port nets, pin to the farthest cell on the net (um)", ["ports", "nets", "median", "farthest", "port"], rows)

    # Take the columns' bounds and pin edges from the macros
    def column(unit):
        names = [n for n in macros if unit_of(n) == unit]
        if not names:
            raise ValueError(f"no placed macro under {unit}")
        sizes = [masters[macros[n]["master"]]["size"] for n in names]
        low = min(macros[n]["placed"][0] for n in names)
        high = max(macros[n]["placed"][0] + s[0] for n, s in zip(names, sizes))
        edge = statistics.mean(pin_at(n, p)[0] for n in names for p, v in pins[macros[n]["master"]].items() if v[1] == "SIGNAL")
        ys = [macros[n]["placed"][1] + d for n, s in zip(names, sizes) for d in (0, s[1])]
        return {"west": low, "east": high, "middle": (low + high) / 2, "edge": edge, "bottom": min(ys), "top": max(ys)}

    def net_length(names):
        return sum(hpwl[n] for n in {net for name in names for net in nets_of[name]})

    for unit, (west_bound, east_bound) in HOMES.items():
        low, high = column(west_bound[0])[west_bound[1]], column(east_bound[0])[east_bound[1]]
        matrix = column(unit)
        side = column("u_transpose")[TRANSPOSE_SIDE[unit]]
        names = by_unit[unit]
        parts = [("all", names), ("west of home", [n for n in names if centre[n][0] < low]),
                 ("east of home", [n for n in names if centre[n][0] > high])]
        parts.append(("outside home", parts[1][1] + parts[2][1]))
        parts.append(("home, beyond the column's ends", [n for n in names if low <= centre[n][0] <= high
                                                         and not matrix["bottom"] <= centre[n][1] <= matrix["top"]]))
        rows = [[label, len(part), f"{sum(area[n] for n in part):.0f}", f"{net_length(part) / 1000:.2f}",
                 f"{100 * net_length(part) / total:.1f}"] for label, part in parts]
        table(f"{unit}: home x {low:.1f} to {high:.1f}, matrix pin edge x {matrix['edge']:.1f} "
              f"(y {matrix['bottom']:.1f} to {matrix['top']:.1f}), transpose side x {side:.1f}",
              ["cells", "count", "um2", "net mm", "% of block"], rows)

        # Group the pass's registers by name
        registers = [n for n in names if cells[n]["master"] in sequential]
        rows, left = [], set(registers)
        for label, pattern in GROUPS:
            members = [n for n in registers if re.search(pattern, n)]
            left -= set(members)
            if not members:
                continue
            to_edge = [abs(centre[n][0] - matrix["edge"]) + max(0.0, matrix["bottom"] - centre[n][1], centre[n][1] - matrix["top"])
                       for n in members]
            to_side = [abs(centre[n][0] - side) for n in members]
            outside = sum(not low <= centre[n][0] <= high for n in members)
            rows.append([label, len(members), f"{statistics.median(to_edge):.1f}", f"{percentile(to_edge, 0.9):.1f}",
                         f"{statistics.median(to_side):.1f}", outside, f"{net_length(members) / 1000:.2f}",
                         f"{100 * net_length(members) / total:.1f}"])
        if left:
            rows.append(["other", len(left), "", "", "", "", f"{net_length(left) / 1000:.2f}", ""])
        table(f"{unit} registers (um from the matrix pin edge and in x from the transpose side)",
              ["group", "flops", "edge p50", "edge p90", "transpose p50", "outside home", "net mm", "% of block"], rows)

    # Place the worst paths of a setup report
    if args.paths:
        paths = read_paths(args.paths, args.path_group, args.path_count)
        if not paths:
            print(f"unit_spread: no {args.path_group} path in {args.paths}")
            return 1
        rows = []
        for slack, start, end, chain in paths:
            points = [p for p in (centre.get(c) or layout["pins"].get(c, {}).get("at") for c in chain) if p]
            along = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            ends = [centre.get(start) or layout["pins"].get(start, {}).get("at"), centre.get(end)]
            apart = f"{abs(ends[0][0] - ends[1][0]) + abs(ends[0][1] - ends[1][1]):.1f}" if all(ends) else "-"
            at = " ".join(f"({p[0]:.0f},{p[1]:.0f})" for p in ends if p)
            rows.append([f"{slack:.1f}", start.split("$")[0], end.split("$")[0], at, apart, f"{along:.1f}", len(chain)])
        table(f"Worst {args.path_group} paths of {args.paths} (um)", ["slack ps", "start", "end", "at", "apart", "along", "cells"], rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, AttributeError, OSError) as error:
        print(f"unit_spread: could not run: {error!r}")
        sys.exit(1)
