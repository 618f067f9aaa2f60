#!/usr/bin/env python3
# Threshold-voltage, hold-buffer and utilization checks on a DEF

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACROS = ["fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x128"]

SLVT_LIMIT = 25.0
HOLD_LIMIT = 7.0
UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = 2.0


def progress(message):
    print(f"cell_checks: {message}", flush=True)


def fail(message):
    progress(message)
    print("CELL CHECKS FAIL", flush=True)
    sys.exit(1)


def read_lef(path, masters):
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": "", "width": None, "height": None}
        elif name and words[0] == "CLASS":
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE" and len(words) >= 4:
            masters[name]["width"] = float(words[1])
            masters[name]["height"] = float(words[3])
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    # core from the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ValueError("no ROW statements")

    # components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"read {len(components)} of {section.group(1)} components")
    return dbu, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/iqit/place/iqit.def")
    parser.add_argument("--platform", default=str(PLATFORM))
    parser.add_argument("--hold-pattern", default=r"(^|/)(hold|scanhold_)\d+$",
                        help="instance names of hold buffers: the hold repair's, and the delay cells on "
                             "scan hops between the clock domains")
    parser.add_argument("--before", help="DEF of the same stage before hold repair; buffers new since then count "
                                         "as hold buffers in place of the name pattern")
    args = parser.parse_args()
    platform = Path(args.platform)

    # masters
    masters = {}
    for lef in LEFS + [f"{macro}.lef" for macro in MACROS]:
        path = platform / "lef" / lef
        if not path.is_file():
            fail(f"no LEF {path}")
        read_lef(path, masters)
    progress(f"{len(masters)} masters from {len(LEFS) + len(MACROS)} LEF files")

    # layout
    if not Path(args.def_path).is_file():
        fail(f"no DEF {args.def_path}")
    progress(f"reading {args.def_path}")
    try:
        dbu, rows, components = read_def(args.def_path)
    except ValueError as error:
        fail(f"{args.def_path}: {error}")
    progress(f"{len(components)} components, {len(rows)} rows")

    # core as the rows' bounding box
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    site_height = min(m["height"] for m in masters.values() if m["class"] == "CORE" and m["height"])
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, count_y, step_x = int(x), int(y), int(count_x), int(count_y), int(step_x)
        low_x, low_y = min(low_x, x), min(low_y, y)
        high_x = max(high_x, x + count_x * step_x)
        high_y = max(high_y, y + site_height * dbu * count_y)
    core_area = (high_x - low_x) * (high_y - low_y) / dbu / dbu

    # buffers new since the database before hold repair
    added = None
    if args.before:
        if not Path(args.before).is_file():
            fail(f"no DEF {args.before}")
        try:
            before = {name for name, _ in read_def(args.before)[2]}
        except ValueError as error:
            fail(f"{args.before}: {error}")
        added = {name for name, master in components if name not in before and master.startswith(("BUF", "HB"))}
        progress(f"{len(added)} buffers added since {args.before}")
    method = "added since the database before hold repair" if added is not None else f"named {args.hold_pattern}"

    # sort the instances
    counts = {"standard": 0, "slvt": 0, "tap": 0, "filler": 0, "macro": 0, "hold": 0}
    areas = {"standard": 0.0, "slvt": 0.0, "tap": 0.0, "filler": 0.0, "macro": 0.0, "hold": 0.0}
    hold_name = re.compile(args.hold_pattern)
    for name, master in components:
        if master not in masters or masters[master]["width"] is None:
            fail(f"no LEF size for {master} ({name})")
        kind = masters[master]["class"]
        area = masters[master]["width"] * masters[master]["height"]
        if kind.startswith("BLOCK"):
            group = "macro"
        elif kind == "CORE WELLTAP":
            group = "tap"
        elif kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            group = "filler"
        elif kind.startswith("CORE"):
            group = "standard"
        else:
            fail(f"{master} has LEF class '{kind}'")
        counts[group] += 1
        areas[group] += area
        if group != "standard":
            continue
        if master.endswith("_ASAP7_75t_SL"):
            counts["slvt"] += 1
            areas["slvt"] += area
        if name in added if added is not None else hold_name.search(name.replace("\\", "")):
            counts["hold"] += 1
            areas["hold"] += area

    if counts["standard"] == 0:
        fail("no standard cells")
    progress(f"{counts['standard']} standard cells, {counts['tap']} taps, {counts['filler']} filler and decap, "
             f"{counts['macro']} macros")

    # figures
    slvt_share = 100.0 * counts["slvt"] / counts["standard"]
    slvt_area = 100.0 * areas["slvt"] / areas["standard"]
    cell_area = areas["standard"] + areas["tap"]
    hold_share = 100.0 * areas["hold"] / cell_area
    utilization = 100.0 * (cell_area + areas["macro"]) / core_area
    checks = [
        ("SLVT share", slvt_share <= SLVT_LIMIT,
         f"{slvt_share:.1f}% of {counts['standard']} standard cells ({counts['slvt']}; {slvt_area:.1f}% of their area), "
         f"at most {SLVT_LIMIT:.0f}%, taps, filler and decap not counted"),
        ("hold buffers", hold_share < HOLD_LIMIT,
         f"{hold_share:.2f}% of {cell_area:.0f} um2 cell area ({counts['hold']} cells {method}, "
         f"{areas['hold']:.1f} um2), under {HOLD_LIMIT:.0f}%"),
        ("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
         f"{utilization:.1f}% ({cell_area:.0f} um2 cells and taps, {areas['macro']:.0f} um2 macros, "
         f"core {core_area:.0f} um2), {UTILIZATION_TARGET:.0f}% +- {UTILIZATION_TOLERANCE:.0f}"),
    ]
    failed = 0
    for name, passed, text in checks:
        print(f"  {name:<14} {'pass' if passed else 'FAIL'}  {text}", flush=True)
        failed += not passed
    print("CELL CHECKS PASS" if not failed else f"CELL CHECKS FAIL {failed} of {len(checks)}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
