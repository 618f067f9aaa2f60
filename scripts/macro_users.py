#!/usr/bin/env python3
"""Users of each macro by pin group, unit and channel."""

import argparse
import collections
import fnmatch
import os
import re
import sys

from check_floorplan import outline, pin_edge, read_def, read_lefs

# Pin groups of the macros' pins, in the order of the report
GROUPS = [
    ("write data and mask", ("wdata_in", "wmask_in", "wd_in", "w_mask_in")),
    ("write address and enable", ("waddr_in", "wen_in", "we_in")),
    ("read address and enable", ("raddr_in", "ren_in", "addr_in", "ce_in")),
    ("read data", ("rdata_out", "rd_out")),
]


def group_of(pin):
    base = pin.split("[")[0]
    for name, bases in GROUPS:
        if base in bases:
            return name
    return None


def unit_of(name):
    """The unit instance of a cell, or the flow's own cells (repair buffers, tree) apart."""
    return name.split("/")[0] if "/" in name else "(flow cells)"


def register_of(name):
    """A cell name without bit indices and the synthesis suffixes, to name the register or logic."""
    plain = re.sub(r"\[\d+\]", "[]", name)
    plain = re.sub(r"_reg.*$", "_reg", plain)
    plain = re.sub(r"\$\S*$", "", plain)
    return plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--macros", default="u_transpose/*", help="instance pattern of the macros to report")
    parser.add_argument("--registers", type=int, default=4, help="registers named per macro and group")
    parser.add_argument("--out", help="also write the table, tab-separated, to this file")
    args = parser.parse_args()

    for path in (args.def_file, args.lef_dir):
        if not os.path.exists(path):
            print(f"macro_users: {path} is missing")
            return 1
    masters = read_lefs(args.lef_dir)
    layout = read_def(args.def_file)
    components = layout["components"]
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK") and c["placed"]}
    if not macros:
        print("macro_users: no placed macros")
        return 1
    boxes = {name: outline(c, masters) for name, c in macros.items()}

    # Columns: macros that share an x span; channels: the gaps between columns, from west to east
    spans = sorted({(round(b[0], 3), round(b[2], 3)) for b in boxes.values()})
    columns = []
    for low, high in spans:
        if columns and low < columns[-1][1]:
            columns[-1] = (columns[-1][0], max(columns[-1][1], high))
        else:
            columns.append((low, high))
    die = layout["die"]
    edges = [die[0]] + [x for column in columns for x in column] + [die[2]]
    channels = [(edges[2 * i], edges[2 * i + 1]) for i in range(len(columns) + 1)]

    def place_of(x):
        for index, (low, high) in enumerate(channels):
            if low <= x < high:
                return f"ch{index}"
        for index, (low, high) in enumerate(columns):
            if low <= x <= high:
                return f"col{index}"
        return "outside"

    chosen = sorted((n for n in macros if fnmatch.fnmatchcase(n, args.macros)),
                    key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    if not chosen:
        print(f"macro_users: no macro matches {args.macros}")
        return 1

    # Nets of each chosen macro, by pin group
    nets_of = collections.defaultdict(lambda: collections.defaultdict(set))
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst in chosen:
                group = group_of(pin)
                if group:
                    nets_of[inst][group].add(net)

    print("channels, west to east: " + ", ".join(f"ch{i} {low:.1f}-{high:.1f}" for i, (low, high) in enumerate(channels)))
    print("columns: " + ", ".join(f"col{i} {low:.1f}-{high:.1f}" for i, (low, high) in enumerate(columns)))
    rows = []
    for macro in chosen:
        box = boxes[macro]
        centre = (box[0] + box[2]) / 2
        column = place_of(centre)
        side = pin_edge(macros[macro], masters)
        total = [0, 0]
        print(f"\n{macro}  {column} x {box[0]:.1f}-{box[2]:.1f} y {box[1]:.1f}  {macros[macro]['placed'][2]}, pins {side}")
        for group, _ in GROUPS:
            where = collections.Counter()
            units = collections.Counter()
            registers = collections.Counter()
            west_east = [0, 0]

            # Count the user pins as the floorplan check's pin-side item does, east and west of the centre
            for net in sorted(nets_of[macro][group]):
                for inst, pin in layout["nets"][net]:
                    if inst in macros or inst == "PIN" or inst not in components or not components[inst]["placed"]:
                        continue
                    x = components[inst]["placed"][0]
                    east = x > centre
                    west_east[east] += 1
                    where[place_of(x)] += 1
                    units[unit_of(inst)] += 1
                    registers[(register_of(inst), "east" if east else "west")] += 1
            total[0] += west_east[0]
            total[1] += west_east[1]
            pins = sum(west_east)
            if not pins:
                continue
            print(f"  {group:26} {pins:5} user pins, west {west_east[0]:5}, east {west_east[1]:5};  "
                  + ", ".join(f"{place} {count}" for place, count in sorted(where.items())))
            print(f"  {'':26} units: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
            top = registers.most_common(args.registers)
            print(f"  {'':26} most: " + ", ".join(f"{name} ({half}) {count}" for (name, half), count in top))
            rows.append([macro, column, side, group, str(pins), str(west_east[0]), str(west_east[1]),
                         " ".join(f"{place}:{count}" for place, count in sorted(where.items()))])
        share = max(total) / sum(total) if sum(total) else 0.0
        facing = "east" if total[1] >= total[0] else "west"
        print(f"  {'all groups':26} {sum(total):5} user pins, west {total[0]:5}, east {total[1]:5}: "
              f"{share:.0%} {facing}, pins {side}")
        rows.append([macro, column, side, "all", str(sum(total)), str(total[0]), str(total[1]), ""])
    if args.out:
        with open(args.out, "w") as out:
            out.write("# Generated by scripts/macro_users.py from " + os.path.basename(args.def_file) + "\n")
            out.write("macro\tcolumn\tpin edge\tgroup\tuser pins\twest\teast\tby place\n")
            out.writelines("\t".join(row) + "\n" for row in rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
