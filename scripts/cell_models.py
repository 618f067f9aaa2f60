#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["L", "R", "SL"]
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class LibertyError(Exception):
    pass


def default_libraries(platform):
    found = []
    for flavor in FLAVORS:
        for group in GROUPS:
            pattern = f"asap7sc7p5t_{group}_{FLAVOR_NAMES[flavor]}_SS_nldm_*.lib*"
            matches = sorted((platform / "lib" / "NLDM").glob(pattern))
            if not matches:
                raise LibertyError(f"no Liberty file {pattern} under {platform}")
            found.append(matches[0])
    return found


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def attribute(line):
    match = re.match(r'\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;', line)
    return (match.group(1), match.group(2).strip()) if match else (None, None)


def parse_cells(text):
    """Return {cell: {"pins": {name: {...}}, "ff": {...}, "latch": {...}, "icg": kind}}."""
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        head = re.match(r"(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
        if head and head.group(1) == "cell" and cell is None:
            cell = {"pins": {}, "ff": None, "latch": None, "icg": None}
            cells[head.group(2).strip()] = cell
            cell_depth = depth + 1
        elif head and cell is not None and depth == cell_depth and group is None:
            kind, name = head.group(1), head.group(2).strip()
            if kind == "pin":
                group = cell["pins"].setdefault(name, {})
            elif kind in ("ff", "latch"):
                group = {"vars": [item.strip() for item in name.split(",")]}
                cell[kind] = group
            elif kind in ("bus", "bundle"):
                raise LibertyError(f"{kind} groups are not modelled")
            else:
                group = {}
            group_depth = depth + 1
        elif cell is not None and group is not None and depth == group_depth:
            key, value = attribute(stripped)
            if key:
                group[key] = value
        elif cell is not None and depth == cell_depth:
            key, value = attribute(stripped)
            if key == "clock_gating_integrated_cell":
                cell["icg"] = value
        depth += opened - closed
        if group is not None and depth < group_depth:
            group = None
        if cell is not None and depth < cell_depth:
            cell = None
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(!|\*|&|\+|\||\^|\(|\)))")


def expression(text, pins):
    """Translate a Liberty function into a Verilog expression over known names."""
    out = []
    position = 0
    previous = None
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}' at '{text[position:]}'")
        position = match.end()
        name, constant, operator = match.groups()
        operand = name or constant
        if operand and previous == "operand":
            raise LibertyError(f"implicit AND in function '{text}'")
        if name:
            if name not in pins:
                raise LibertyError(f"unknown name {name} in function '{text}'")
            out.append(name)
        elif constant:
            out.append("1'b" + constant)
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(operator, operator))
        previous = "operand" if operand or operator == ")" else "operator"
    if not out:
        raise LibertyError("empty function")
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def module(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines = [f"module {name} ("] + [",\n".join(ports)] + [");"] if ports else [f"module {name};"]
    names = set(inputs)

    # state of flops, latches and clock gates
    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["vars"]
        names |= {state, inverse}
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  wire clock_edge = {expression(ff['clocked_on'], names)};",
        ]
        next_state = expression(ff["next_state"], names)
        if "clear" in ff or "preset" in ff:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}"}
            lines += [
                f"  wire clear_state = {expression(ff.get('clear', '0'), names)};",
                f"  wire preset_state = {expression(ff.get('preset', '0'), names)};",
                f"  always @(posedge clock_edge or posedge clear_state or posedge preset_state)",
                f"    if (clear_state & preset_state) {state} <= {both[ff.get('clear_preset_var1', 'L')]};",
                f"    else if (clear_state) {state} <= 1'b0;",
                f"    else if (preset_state) {state} <= 1'b1;",
                f"    else {state} <= {next_state};",
            ]
        else:
            lines.append(f"  always @(posedge clock_edge) {state} <= {next_state};")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["vars"]
        names |= {state, inverse}
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  always_latch",
            f"    if ({expression(latch['enable'], names)}) {state} = {expression(latch['data_in'], names)};",
        ]
    elif cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            raise LibertyError(f"clock gate kind {cell['icg']} is not modelled")
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables:
            raise LibertyError("clock gate pins not found")
        names |= {"IQ"}
        lines += [
            "  reg IQ;",
            "  always_latch",
            f"    if (~{clock[0]}) IQ = {' | '.join(enables)};",
        ]

    # outputs
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise LibertyError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(libraries, used, output):
    cells = {}
    for library in libraries:
        print(f"cell_models: reading {Path(library).name}", flush=True)
        cells.update(parse_cells(read_text(library)))
    missing = sorted(set(used) - set(cells))
    if missing:
        raise LibertyError(f"{len(missing)} cells without a Liberty view: {' '.join(missing[:10])}")
    with open(output, "w") as handle:
        handle.write("// Cell models from Liberty functions\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            handle.write(module(name, cells[name]) + "\n\n")
    print(f"cell_models: {len(used)} cell models in {output}", flush=True)


def netlist_cells(netlist):
    text = Path(netlist).read_text()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    found = set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M))
    return sorted(found - modules - {"module", "input", "output", "wire", "assign"})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells with their own models")
    parser.add_argument("--lib", nargs="*", help="Liberty files (default: the SS views of every flavor)")
    args = parser.parse_args()
    try:
        libraries = args.lib or default_libraries(PLATFORM)
        used = [cell for cell in netlist_cells(args.netlist) if cell not in args.skip]
        write_models(libraries, used, args.out)
    except (LibertyError, OSError) as error:
        print(f"cell_models: {error}")
        print("CELL MODELS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
