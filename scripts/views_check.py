#!/usr/bin/env python3
"""Hand-off views read as an integrator reads them."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

from sdc_reasons import is_exception, statements

DESIGN = "iqit"
INSTANCE = "u_iqit"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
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
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
RESETS = {"rst_n", "s_axi_aresetn"}

MODES = ("func", "shift")
UNREAD = "byte offset, unread: every access is 32 bits wide and aligned"

# Ports without a timed path in each mode, each for a reason of the constraints or the design
UNTIMED_MODES = {
    "func": {
        "clk": "the clock",
        "test_mode": "held at 0 by case analysis",
        "scan_en": "held at 0 by case analysis",
        "s_axi_awaddr[0]": UNREAD,
        "s_axi_awaddr[1]": UNREAD,
        "s_axi_araddr[0]": UNREAD,
        "s_axi_araddr[1]": UNREAD,
    },
    "shift": {
        "clk": "the clock",
        "test_mode": "held at 1 by case analysis",
        "s_axi_awaddr[0]": UNREAD,
        "s_axi_awaddr[1]": UNREAD,
        "s_axi_araddr[0]": UNREAD,
        "s_axi_araddr[1]": UNREAD,
    },
}


def liberty_name(mode, corner):
    """The timing view of a mode at a corner: func keeps the names of release 1.0."""
    return f"{DESIGN}_{corner}.lib" if mode == "func" else f"{DESIGN}_{mode}_{corner}.lib"

GROUPS = [
    ("coef_ inputs", lambda name, out: name.startswith("coef_") and not out),
    ("coef_ready", lambda name, out: name == "coef_ready"),
    ("resid_ready", lambda name, out: name == "resid_ready"),
    ("resid_ outputs", lambda name, out: name.startswith("resid_") and out),
    ("s_axi_ inputs", lambda name, out: name.startswith("s_axi_") and not out and name not in RESETS),
    ("s_axi_ outputs", lambda name, out: name.startswith("s_axi_") and out),
    ("axi_phase", lambda name, out: name == "axi_phase"),
    ("rst_n, s_axi_aresetn", lambda name, out: name in RESETS),
    ("scan_in", lambda name, out: name.startswith("scan_in")),
    ("scan_en", lambda name, out: name == "scan_en"),
    ("scan_out", lambda name, out: name.startswith("scan_out")),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def read_ports(netlist):
    """{bit name: 'input' or 'output'} from the module header of the netlist."""
    text = open(netlist).read()
    start = text.find(f"module {DESIGN} ")
    end = text.find(");", start)
    body = text[end:text.find("endmodule", end)]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[name] = (direction.group(1) if direction else "", rects)
    obstruction = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if block:
        for layer, rects in re.findall(r"^    LAYER (\S+) ;\n((?:     RECT .*\n)+)", block.group(1), re.M):
            obstruction[layer] = [tuple(map(float, line.split()[1:5])) for line in rects.splitlines()]
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    return width, height, pins, obstruction


def read_liberty(path):
    """{pin: {timing types}}, the related pins of every arc, and the clock pin's tree delays."""
    text = open(path).read()
    pins = {}
    related = set()
    tree = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.S | re.M):
        kinds = set(re.findall(r"timing_type : (\w+)", body))
        related.update(re.findall(r'related_pin : "([^"]+)"', body))
        pins[name] = kinds
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(kind + r';.*?values\("([^"]*)"', body, re.S)
            if arc:
                tree[(name, kind)] = float(arc.group(1).split(",")[0])
    clock_to_output = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.S | re.M):
        values = [float(row.split(",")[0]) for row in
                  re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*values\("([^"]*)"', body)]
        if "rising_edge" in pins[name] and values:
            clock_to_output[name] = min(values)
    return pins, related, tree, clock_to_output


def read_reference(path):
    """{(clock, corner): (pin, early, late, mean)} in ps."""
    table = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[0] != "clock":
            sys.exit(f"views_check: {path} has no header")
        for line in handle:
            clock, corner, pin, early, late, mean = line.rstrip("\n").split("\t")
            table[(clock, corner)] = (pin, float(early), float(late), float(mean))
    return table


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y1 >= height:
        return "north"
    if y0 <= 0.0:
        return "south"
    return "inside"


def check_lef(report, views, ports):
    width, height, pins, obstruction = read_lef(os.path.join(views, f"{DESIGN}.lef"))
    report.check("lef size", width > 0 and height > 0, f"{width} x {height} um")

    # Signal pins on their edge and layer
    missing = [name for name in ports if name not in pins]
    report.check("lef pins", not missing, f"{len(ports) - len(missing)} of {len(ports)} ports have a pin"
                 + (f", missing {' '.join(missing[:8])}" if missing else ""))
    extra = [name for name in pins if name not in ports and name not in ("VDD", "VSS")]
    report.check("lef extra pins", not extra, f"{len(extra)} pins that the netlist lacks {' '.join(extra[:8])}")
    wrong = []
    for name, direction in ports.items():
        if name not in pins:
            continue
        lef_direction, rects = pins[name]
        side = next(side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern))
        if lef_direction.lower() != direction or not rects or any(
                rect[0] not in SIGNAL_LAYERS or side_of(rect, width, height) != side for rect in rects):
            wrong.append(name)
    report.check("lef pin sides", not wrong, f"{len(wrong)} pins off their edge, layer or direction "
                 + " ".join(wrong[:8]))

    # Supply pins on the M9 straps under the bump pads
    with open(os.path.join(views, f"{DESIGN}.bumps.toml"), "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net in ("VDD", "VSS"):
        rects = pins.get(net, ("", []))[1]
        fed = {round(x, 3) for layer, x, _ in sources.get(net, []) if layer == "M9"}
        centres = {round((x0 + x1) / 2, 3) for layer, x0, _, x1, _ in rects}
        layers = {rect[0] for rect in rects}
        report.check(f"lef {net} pins", bool(rects) and layers == {"M9"} and centres == fed,
                     f"{len(centres)} M9 straps as pins, {len(fed)} straps under the bump pads, layers "
                     + " ".join(sorted(layers)))

    # Blockages over the die on every signal layer and M8, none on a supply pin
    covered = [layer for layer in sorted(SIGNAL_LAYERS | {"M8"}) if any(
        x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in obstruction.get(layer, []))]
    report.check("lef blockage", len(covered) == 8, f"M1 to M8 blocked over the die: {' '.join(covered)}")
    supply = [rect for net in ("VDD", "VSS") for rect in pins.get(net, ("", []))[1]]
    overlaps = sum(1 for x0, y0, x1, y1 in obstruction.get("M9", []) for _, a0, b0, a1, b1 in supply
                   if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1)
    report.check("lef M9 blockage", bool(obstruction.get("M9")) and overlaps == 0,
                 f"{len(obstruction.get('M9', []))} M9 strips, {overlaps} over a supply pin")


def check_liberty(report, views, ports, reference, mode):
    untimed = UNTIMED_MODES[mode]
    for corner, scene in CORNERS.items():
        path = os.path.join(views, liberty_name(mode, corner))
        label = corner if mode == "func" else f"{mode} {corner}"
        pins, related, tree, clock_to_output = read_liberty(path)
        missing = [name for name in ports if name not in pins]
        report.check(f"liberty {label} pins", not missing,
                     f"{len(ports) - len(missing)} of {len(ports)} ports" + (f", missing {' '.join(missing[:8])}"
                                                                            if missing else ""))
        report.check(f"liberty {label} related", related == {"clk"}, "arcs against " + " ".join(sorted(related)))

        # Arcs and checks of every timed port
        without = []
        for name, direction in ports.items():
            if name in untimed or name not in pins:
                continue
            kinds = pins[name]
            if direction == "output":
                wanted = {"rising_edge"}
            elif name in RESETS:
                wanted = {"setup_rising"}
            else:
                wanted = {"setup_rising", "hold_rising"}
            if not wanted <= kinds:
                without.append(name)
        report.check(f"liberty {label} arcs", not without,
                     f"{len(without)} timed ports lack arcs or checks {' '.join(without[:8])}")

        # Insertion at the clock pin and inside every clock-to-output arc
        low = tree.get(("clk", "min_clock_tree_path"))
        high = tree.get(("clk", "max_clock_tree_path"))
        report.check(f"liberty {label} clock tree", low is not None and high is not None and high > 0,
                     f"clk min {low} ps, max {high} ps at zero slew")
        # The AXI slave runs on clk_axi in func and on the test clock clk in shift
        clocks = {name: reference.get(("clk_axi" if name.startswith("s_axi_") and mode == "func" else "clk", scene))
                  for name in clock_to_output}
        short = [name for name, delay in clock_to_output.items() if not clocks[name] or delay <= clocks[name][1]]
        report.check(f"liberty {label} clock to output", bool(clock_to_output) and not short,
                     f"{len(clock_to_output)} outputs, {len(short)} with an arc under the early arrival at the "
                     f"port registers {' '.join(short[:8])}")


def check_sdc(report, views, reference):
    for mode in ("func", "shift"):
        text = open(os.path.join(views, f"{DESIGN}_{mode}.sdc")).read()
        sourced = re.findall(r"^\s*source\s+\S+", text, re.M)
        report.check(f"sdc {mode} stands alone", not sourced, f"{len(sourced)} source commands")
        # A run of exceptions with one reason carries it once, above the first
        bare = []
        commented = False
        for before, statement in statements(text):
            if not is_exception(statement):
                commented = False
                continue
            if before:
                commented = before[-1].lstrip().startswith("#")
            if not commented:
                bare.append(statement.splitlines()[0])
        report.check(f"sdc {mode} reasons", not bare, f"{len(bare)} exceptions without a comment {' '.join(bare[:2])}")
    for mode in MODES:
        pins = {pin.replace("\\", "") for pin in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]",
                                                            open(os.path.join(views, f"{DESIGN}_{mode}.sdc")).read())}
        known = {entry[0] for entry in reference[mode].values()}
        report.check(f"sdc {mode} reference pins", bool(pins) and pins <= known,
                     f"{len(pins)} reference pins, {len(pins - known)} not in the arrival table")


def write_wrapper(path, ports):
    """A top with one instance of the block and every port straight to a top port of its name."""
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        high = int(bit.rstrip("]")) if bit else None
        old = buses.get(base, (direction, None))
        buses[base] = (direction, high if old[1] is None else max(old[1], high))
    lines = [f"module {DESIGN}_top ("]
    lines.append(",\n".join(f"  {base}" for base in buses))
    lines.append(");")
    for base, (direction, high) in buses.items():
        lines.append(f"  {direction} {f'[{high}:0] ' if high is not None else ''}{base};")
    lines.append(f"  {DESIGN} {INSTANCE} (")
    lines.append(",\n".join(f"    .{base}({base})" for base in buses))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_top_sdc(path, sdc, reference, scene, mode):
    """The block's constraints of a mode at the top's ports, with each reference pin's arrival as a number."""
    text = open(sdc).read()
    clock_ports = dict(re.findall(r"create_clock -name (\S+) .*\[get_ports \{([^}]*)\}\]", text))
    port_clocks = {port: clock for clock, port in clock_ports.items()}
    generated = {}
    for name, source, factor in re.findall(
            r"create_generated_clock -name (\S+) -source \[get_ports \{([^}]*)\}\] -divide_by (\d+)", text):
        generated[name] = (port_clocks[source], int(factor))

    lines = [f"# Block constraints at the top's ports, from the hand-off {mode} SDC at {scene}"]
    slow_ports = {"input": set(), "output": set()}
    for before, statement in statements(text):
        command = statement.split()[0]

        # Move a bound that ignores the clock latency onto the model's check, which holds the insertion:
        # take the early arrival at the endpoint's clock pin off the bound
        if command == "set_max_delay" and "-ignore_clock_latency" in statement:
            value = float(statement.replace("\\", " ").split()[-1])
            for port in re.findall(r"\[get_ports \{([^}]*)\}\]", statement):
                if (f"bound:{port}", scene) not in reference:
                    sys.exit(f"views_check: no endpoint of the bound from {port} at {scene} in the arrival table")
                early = reference[(f"bound:{port}", scene)][1]
                lines.append(f"set_max_delay {value - early:.3f} -from [get_ports {{{port}}}]")
            continue
        words = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", statement))

        # Drop what names the block's inside, which its Liberty model holds
        if command == "create_generated_clock" or (words & set(generated) and command in
                                                   ("set_clock_uncertainty", "set_propagated_clock")):
            continue
        if command in ("set_disable_timing", "set_timing_derate") and re.search(r"\[get_(cells|lib_cells) ", statement):
            continue

        # Give each port delay the reference pin's arrival at this corner, late for an input's -max and
        # an output's -min, early for the others, as the timer takes them on the block
        if command in ("set_input_delay", "set_output_delay"):
            value = float(statement.split()[1])
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", statement).group(1)
            port = re.findall(r"\[get_ports \{([^}]*)\}\]", statement)[-1]
            pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", statement)
            if not pin:
                sys.exit(f"views_check: no reference pin in: {statement}")
            entry = reference[(clock, scene)]
            if entry[0] != pin.group(1).replace("\\", ""):
                sys.exit(f"views_check: {pin.group(1)} is not the reference pin of {clock} in the arrival table")
            sides = [side for side in ("-max", "-min") if side in statement.split()] or ["-max", "-min"]
            direction = "input" if command == "set_input_delay" else "output"
            if clock in generated:
                slow_ports[direction].add(port)
                clock = generated[clock][0]
            for side in sides:
                if direction == "input":
                    shift = entry[2] if side == "-max" else entry[1]
                else:
                    shift = -entry[1] if side == "-max" else -entry[2]
                lines.append(f"{command} {value + shift:.3f} -clock [get_clocks {{{clock}}}] {side} -add_delay "
                             f"[get_ports {{{port}}}]")
            continue

        # Keep the rest, the global derates too: a top applies them to the model's arcs as well, and
        # without them some outputs read better through the model than on the block
        lines += before
        lines.append(statement)

    # Give the divided clock's ports its period: the model times them against clk
    factor = max((entry[1] for entry in generated.values()), default=1)
    for key, direction in (("-from", "input"), ("-to", "output")):
        names = sorted(slow_ports[direction])
        if names:
            objects = "[get_ports {" + " ".join("{" + name + "}" for name in names) + "}]"
            lines.append(f"set_multicycle_path -setup {factor} {key} {objects}")
            lines.append(f"set_multicycle_path -hold {factor - 1} {key} {objects}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prepare(args):
    report = Report()
    views = args.views
    names = [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.spef", f"{DESIGN}.gds", f"{DESIGN}.bumps.toml",
             f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc", f"{DESIGN}_func_reference.tsv",
             f"{DESIGN}_shift_reference.tsv"] + [liberty_name(mode, corner) for mode in MODES for corner in CORNERS]
    absent = [name for name in names if not os.path.isfile(os.path.join(views, name))
              or os.path.getsize(os.path.join(views, name)) == 0]
    report.check("views", not absent, f"{len(names) - len(absent)} of {len(names)} files in {views}"
                 + (f", missing {' '.join(absent)}" if absent else ""))
    if absent:
        sys.exit(1)

    ports = read_ports(os.path.join(views, f"{DESIGN}.v"))
    report.check("netlist ports", len(ports) > 0, f"{len(ports)} port bits in the module header")
    reference = {mode: read_reference(os.path.join(views, f"{DESIGN}_{mode}_reference.tsv")) for mode in MODES}
    check_lef(report, views, ports)
    for mode in MODES:
        check_liberty(report, views, ports, reference[mode], mode)
    check_sdc(report, views, reference)

    os.makedirs(args.work, exist_ok=True)
    write_wrapper(os.path.join(args.work, f"{DESIGN}_top.v"), ports)
    for mode in args.modes:
        for corner in args.corners:
            write_top_sdc(os.path.join(args.work, f"top_{mode}_{corner}.sdc"),
                          os.path.join(views, f"{DESIGN}_{mode}.sdc"), reference[mode], CORNERS[corner], mode)
    with open(os.path.join(args.work, "ports.tsv"), "w") as out:
        out.writelines(f"{name}\t{direction}\n" for name, direction in ports.items())
    print(f"views_check: top {DESIGN}_top with {INSTANCE}, constraints of {' '.join(args.modes)} for "
          f"{' '.join(args.corners)} in {args.work}")
    if report.failures:
        print(f"views_check: {report.failures} checks failed")
        sys.exit(1)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, setup, hold = line.rstrip("\n").split("\t")[:3]
            slacks[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return slacks


def worst_of(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def compare(args):
    report = Report()
    ports = {}
    with open(os.path.join(args.work, "ports.tsv")) as handle:
        for line in handle:
            name, direction = line.split()
            ports[name] = direction
    lines = []
    for mode, corner, scene in args.pairs:
        untimed = UNTIMED_MODES[mode]
        model = read_slacks(os.path.join(args.work, f"model_{mode}_{corner}.tsv"))
        block = read_slacks(os.path.join(args.work, f"block_{mode}_{scene}.tsv"))
        plain = read_slacks(os.path.join(args.work, f"block_{mode}_{scene}_no_crpr.tsv"))
        label = f"{mode} {corner}"

        # Every timed port has a path through the model, in setup and hold where the block has one
        lost = []
        for name in ports:
            if name in untimed:
                continue
            setup, hold = model.get(name, (None, None))
            if setup is None or (hold is None and name not in RESETS):
                lost.append(name)
        report.check(f"model {label} paths", not lost,
                     f"{len(lost)} timed ports without a path {' '.join(lost[:8])}")
        timed = [name for name in untimed if name in ports and any(
            value is not None for value in block.get(name, (None, None)))]
        report.check(f"block {mode} {scene} untimed ports", not timed,
                     f"{len(timed)} of the ports left untimed have a path in the block {' '.join(timed)}")

        # Each port's slack through the model against the block's own, both without the removal of
        # reconvergence pessimism, which the model cannot make
        for side, side_label in ((0, "setup"), (1, "hold")):
            optimistic = []
            pessimistic = []
            for name in ports:
                mine = model.get(name, (None, None))[side]
                theirs = plain.get(name, (None, None))[side]
                if name in untimed or mine is None or theirs is None:
                    continue
                gap = mine - theirs
                if gap > args.optimistic:
                    optimistic.append((gap, name))
                elif gap < -(args.reset_pessimistic if name in RESETS else args.pessimistic):
                    pessimistic.append((gap, name))
            worst = sorted(optimistic, reverse=True)[:4] + sorted(pessimistic)[:4]
            report.check(f"{side_label} {label} against {scene}", not optimistic and not pessimistic,
                         f"{len(optimistic)} ports better through the model by more than {args.optimistic} ps, "
                         f"{len(pessimistic)} worse by more than {args.pessimistic} ps "
                         f"({args.reset_pessimistic} ps at a reset) "
                         + " ".join(f"{name} {gap:+.1f}" for gap, name in worst))

        # Worst slack by interface: model, block, the block's reconvergence credit, model against block
        lines.append(f"{label} model against the block at {scene} (ps); diff is against the block without CRPR")
        lines.append(f"{'ports':22}{'setup':>9}{'block':>9}{'CRPR':>7}{'diff':>7}"
                     f"{'hold':>9}{'block':>9}{'CRPR':>7}{'diff':>7}")
        for group, member in GROUPS:
            names = [name for name, direction in ports.items()
                     if name not in untimed and member(name, direction == "output")]
            figures = []
            for side in (0, 1):
                mine = worst_of(model.get(name, (None, None))[side] for name in names)
                theirs = worst_of(block.get(name, (None, None))[side] for name in names)
                bare = worst_of(plain.get(name, (None, None))[side] for name in names)
                credit = theirs - bare if theirs is not None and bare is not None else None
                gap = mine - bare if mine is not None and bare is not None else None
                figures += [mine, theirs, credit, gap]
            cells = ["-" if value is None else f"{value:.1f}" for value in figures]
            lines.append(f"{group:22}{cells[0]:>9}{cells[1]:>9}{cells[2]:>7}{cells[3]:>7}"
                         f"{cells[4]:>9}{cells[5]:>9}{cells[6]:>7}{cells[7]:>7}")
        lines.append("")
    text = "\n".join(lines)
    print(text, flush=True)
    with open(os.path.join(args.work, "comparison.txt"), "w") as out:
        out.write(text)
    if report.failures:
        print(f"views_check: FAIL  {report.failures} checks failed")
        sys.exit(1)
    print("views_check: every timed port has its paths through the views, within the tolerances")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--views", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--corners", nargs="+", default=["slow"], choices=list(CORNERS))
    first.add_argument("--modes", nargs="+", default=["func"], choices=list(MODES))
    second = commands.add_parser("compare")
    second.add_argument("--work", required=True)
    second.add_argument("--pairs", nargs="+", default=["func:slow:SS"],
                        type=lambda text: tuple(text.split(":")), help="mode:model corner:block corner")
    second.add_argument("--optimistic", type=float, default=8.0, help="ps the model may be better by")
    second.add_argument("--pessimistic", type=float, default=10.0, help="ps the model may be worse by")

    # A reset's bound ignores the clock latency on the block but not inside the model's check, and
    # read up to 41 ps worse through the model in run r15
    second.add_argument("--reset-pessimistic", type=float, default=50.0,
                        help="ps the model may be worse by at a reset port")
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else compare(args)


if __name__ == "__main__":
    main()
