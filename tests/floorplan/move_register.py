#!/usr/bin/env python3
"""Placed DEF with one port register moved away from its pin."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", required=True, help="port whose register is moved")
    parser.add_argument("--distance", type=float, default=40.0, help="um to move the register along its pin's edge")
    parser.add_argument("--out", required=True)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    args = parser.parse_args()

    # Find the port's register as the check finds it
    print(f"move_register: reading {args.def_file}", flush=True)
    masters = check_floorplan.read_lefs(args.lef_dir)
    layout = check_floorplan.read_def(args.def_file)
    check_floorplan.index_nets(layout)
    if args.port not in layout["pins"]:
        print(f"move_register: {args.port} is not a port of {args.def_file}")
        return 1
    _, cells = check_floorplan.port_path(args.port, layout, masters)
    registers = [c for c in cells if masters[layout["components"][c]["master"]]["clocked"]]
    if len(registers) != 1:
        print(f"move_register: {args.port} has {len(registers)} registers, one wanted")
        return 1
    register = registers[0]

    # Shift it along the pin's edge, where it stays clear of the macros' keep-out
    die = layout["die"]
    pin_x, pin_y = layout["pins"][args.port]["at"]
    along_y = min(pin_x - die[0], die[2] - pin_x) < min(pin_y - die[1], die[3] - pin_y)
    text = open(args.def_file).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    step = round(args.distance * scale)
    component = re.compile(r"^(\s*-\s+)(\S+)(\s+\S+\s+\+\s+PLACED\s*\(\s*)(-?\d+)(\s+)(-?\d+)", re.M)
    moved = []

    def shift(match):
        if match.group(2).replace("\\", "") != register:
            return match.group(0)
        moved.append(register)
        x, y = int(match.group(4)), int(match.group(6))
        x, y = (x, y + step) if along_y else (x + step, y)
        return match.group(1) + match.group(2) + match.group(3) + f"{x}{match.group(5)}{y}"

    text = component.sub(shift, text)
    if len(moved) != 1:
        print(f"move_register: {register} is not a placed component once in {args.def_file}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"move_register: {register}, the register of {args.port}, moved {args.distance:.1f} um "
          f"along {'y' if along_y else 'x'} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
