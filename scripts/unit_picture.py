#!/usr/bin/env python3
# Picture of the units in a layout

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_checks  # noqa: E402

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Colours in the order of the units from west to east, so that neighbours differ in hue
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x393b79, 0xf5b700, 0x637939, 0xe7298a, 0x6b6ecf]
OTHER_COLOUR = 0xb4b4b4
CORE_COLOUR = 0xf2f2f2
INK = 0x202020

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PIN_USE = re.compile(r"\+\s+USE\s+(\S+)")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def progress(message):
    print(f"unit_picture: {message}", flush=True)


def fail(message):
    progress(message)
    print("UNIT PICTURE FAIL", flush=True)
    sys.exit(1)


def read_def(path):
    die = None
    dbu = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                elif words[0] == "-":
                    fail(f"component not placed: {line.strip()}")
            else:
                start = PIN_START.match(line)
                if start:
                    pin = {"name": start.group(1), "use": "SIGNAL", "at": None}
                    pins.append(pin)
                use = PIN_USE.search(line)
                if use and pin:
                    pin["use"] = use.group(1)
                placed = PIN_PLACED.search(line)
                if placed and pin:
                    pin["at"] = (int(placed.group(1)), int(placed.group(2)))
    if dbu is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return dbu, die, components, pins


def outline(master, x, y, orient, scale):
    width = round(master["width"] * scale)
    height = round(master["height"] * scale)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def label(text, height, scale):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 1.0 / scale, height / generator.dheight())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    parser.add_argument("--text", type=float, default=7.0, help="height of the macro labels in um")
    parser.add_argument("--mark", help="pattern of the instance names to draw in black over the units, such as an ECO's cells")
    args = parser.parse_args()

    # read the masters and the layout
    masters = {}
    for lef in cell_checks.LEFS + [f"{macro}.lef" for macro in cell_checks.MACROS]:
        path = PLATFORM / "lef" / lef
        if not path.is_file():
            fail(f"no LEF {path}")
        cell_checks.read_lef(path, masters)
    if not Path(args.def_path).is_file():
        fail(f"no DEF {args.def_path}")
    progress(f"reading {args.def_path}")
    scale, die, components, pins = read_def(args.def_path)
    if not components or not pins:
        fail(f"{args.def_path}: {len(components)} components, {len(pins)} pins")
    progress(f"{len(components)} components, {len(pins)} pins")

    # sort the cells by unit, the prefix of their instance names, leaving the clock gates' wrappers out
    cells = {}
    marked = db.Region()
    mark = re.compile(args.mark) if args.mark else None
    macros = {}
    moments = {}
    other = db.Region()
    core = db.Region()
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        if master is None or master["width"] is None:
            fail(f"no LEF size for {master_name} ({name})")
        box = outline(master, x, y, orient, scale)
        kind = master["class"]
        if kind in ("CORE SPACER", "CORE WELLTAP") or master_name.startswith(("FILLER", "DECAP")):
            core.insert(box)
            continue
        if mark is not None and mark.search(name):
            marked.insert(box)
        unit = name.split("/")[0][2:] if name.startswith("u_") and "/" in name else None
        if unit is not None and not master_name.startswith("ICG"):
            area, moment = moments.get(unit, (0, 0))
            moments[unit] = (area + box.area(), moment + box.area() * box.center().x)
        if kind.startswith("BLOCK"):
            if unit is None:
                fail(f"macro {name} outside every unit")
            macros.setdefault(unit, []).append(box)
        elif unit is None or master_name.startswith("ICG"):
            other.insert(box)
            core.insert(box)
        else:
            cells.setdefault(unit, db.Region()).insert(box)
            core.insert(box)
    units = sorted(moments, key=lambda unit: moments[unit][1] / moments[unit][0])
    if len(units) > len(PALETTE):
        fail(f"{len(units)} units ({' '.join(units)}), {len(PALETTE)} colours")
    colours = dict(zip(units, PALETTE))
    progress(f"{len(units)} units from west to east: {' '.join(units)}")

    # draw the core, the cells of each unit and the other cells
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    styles = []

    def layer(fill, frame, width=1, hollow=False):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, fill, frame, width, hollow))
        return index

    top.shapes(layer(CORE_COLOUR, CORE_COLOUR)).insert(db.Region(core.bbox()))
    top.shapes(layer(OTHER_COLOUR, OTHER_COLOUR)).insert(other.merged())
    for unit in units:
        if unit in cells:
            top.shapes(layer(colours[unit], colours[unit])).insert(cells[unit].merged())

    # draw the marked cells in pure black, each widened by 0.5 um so that a single cell shows
    if mark is not None:
        if marked.is_empty():
            fail(f"no instance matches {args.mark}")
        top.shapes(layer(0x000000, 0x000000)).insert(marked.sized(round(0.5 * scale)).merged())
        progress(f"{marked.count()} cells marked ({args.mark})")

    # draw the macros lighter, with a frame in the unit's colour
    labels = db.Region()
    touching = round(1.0 * scale)
    for unit in units:
        index = layer(tint(colours[unit], 0.6), colours[unit], 2)
        columns = []
        for box in sorted(macros.get(unit, []), key=lambda box: (box.left, box.bottom)):
            top.shapes(index).insert(box)
            if columns and box.left <= columns[-1]["right"] + touching:
                columns[-1]["boxes"].append(box)
                columns[-1]["right"] = max(columns[-1]["right"], box.right)
            else:
                columns.append({"boxes": [box], "right": box.right})

        # label each macro across or along, or else each column along its length
        text = label(unit, args.text, scale)
        turned = text.transformed(db.Trans(db.Trans.R90))
        for column in columns:
            boxes = column["boxes"]
            if text.bbox().width() <= 0.9 * min(box.width() for box in boxes):
                for box in boxes:
                    labels.insert(text.moved(box.center() - text.bbox().center()))
            elif turned.bbox().height() <= 0.9 * min(box.height() for box in boxes):
                for box in boxes:
                    labels.insert(turned.moved(box.center() - turned.bbox().center()))
            else:
                span = db.Box()
                for box in boxes:
                    span += box
                labels.insert(turned.moved(span.center() - turned.bbox().center()))
    halo = round(0.5 * scale)
    top.shapes(layer(0xffffff, 0xffffff)).insert(labels.sized(halo).merged())
    top.shapes(layer(INK, INK)).insert(labels)

    # mark each signal pin by a tick outward from its edge
    tick_length = round(4.0 * scale)
    tick_width = round(0.8 * scale)
    ticks = db.Region()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            fail(f"pin {pin['name']} not placed")
        x, y = pin["at"]
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        if side == "west":
            ticks.insert(db.Box(die.left - tick_length, y - tick_width, die.left, y + tick_width))
        elif side == "east":
            ticks.insert(db.Box(die.right, y - tick_width, die.right + tick_length, y + tick_width))
        elif side == "south":
            ticks.insert(db.Box(x - tick_width, die.bottom - tick_length, x + tick_width, die.bottom))
        else:
            ticks.insert(db.Box(x - tick_width, die.top, x + tick_width, die.top + tick_length))
    top.shapes(layer(INK, INK)).insert(ticks)
    top.shapes(layer(INK, INK, 2, hollow=True)).insert(die)
    progress(f"{len(macros)} units with macros, {sum(len(boxes) for boxes in macros.values())} macros, "
             f"{ticks.count()} signal pins")

    # write the legend under the die, in rows as wide as the die
    entries = [(unit, colours[unit], colours[unit]) for unit in units]
    entries += [("cells outside the units", OTHER_COLOUR, OTHER_COLOUR),
                ("SRAM macro", tint(0x808080, 0.6), 0x808080), ("pin", INK, INK)]
    if mark is not None:
        entries.append(("marked cell", 0x000000, 0x000000))
    legend_height = 0.9 * args.text
    swatch = round(legend_height * scale)
    gap = round(0.5 * legend_height * scale)
    row_pitch = round(1.7 * legend_height * scale)
    x = die.left
    y = die.bottom - tick_length - 2 * row_pitch
    legend_text = db.Region()
    for name, fill, frame in entries:
        text = label(name, legend_height, scale)
        needed = swatch + gap + text.bbox().width()
        if x > die.left and x + needed > die.right:
            x = die.left
            y -= row_pitch
        top.shapes(layer(fill, frame, 2)).insert(db.Box(x, y, x + swatch, y + swatch))
        legend_text.insert(text.moved(db.Vector(x + swatch + gap, y) - text.bbox().p1))
        x += needed + 3 * gap // 2
    top.shapes(layer(INK, INK)).insert(legend_text)

    # render the picture
    Path(args.out).unlink(missing_ok=True)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, width, hollow in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = top.bbox().enlarged(round(3 * scale), round(3 * scale))
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0,
                                 db.DBox(area.left / scale, area.bottom / scale, area.right / scale, area.top / scale),
                                 False)
    if not Path(args.out).is_file():
        fail(f"no picture written to {args.out}")
    progress(f"{args.out}: {args.width} x {height} pixels, {Path(args.out).stat().st_size // 1024} KB")


if __name__ == "__main__":
    main()
