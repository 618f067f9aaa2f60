#!/usr/bin/env python3
"""Supply pins and upper blockages of the abstract."""

import argparse
import re
import sys
import tomllib

import bump_sources

LAYER = "M9"


def fed_straps(straps, sources):
    """Keep the straps whose centre line holds a bump feed point."""
    fed_x = {round(x, 3) for layer, x, _ in sources if layer == LAYER}
    return [strap for strap in straps if round(strap[0], 3) in fed_x]


def pin_block(net, use, straps):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {LAYER} ;"]
    for x, width, y0, y1 in sorted(straps):
        lines.append(f"        RECT  {x - width / 2:.3f} {min(y0, y1):.3f} {x + width / 2:.3f} {max(y0, y1):.3f} ;")
    lines += ["    END", f"  END {net}"]
    return lines


def gaps(die, pins):
    """M9 strips of the die that no supply pin covers."""
    x0, y0, x1, y1 = die
    edges = sorted((x - width / 2, x + width / 2) for x, width, _, _ in pins)
    strips = []
    left = x0
    for start, end in edges:
        if start > left:
            strips.append((left, start))
        left = max(left, end)
    if left < x1:
        strips.append((left, x1))
    return [f"     RECT  {a:.3f} {y0:.3f} {b:.3f} {y1:.3f} ;" for a, b in strips]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True, help="feed points of the IR check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, straps = bump_sources.read_def(args.def_file)
    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    text = open(args.lef).read()

    # Replace the router's header, since the supply pins and M9 are rewritten here
    text = re.sub(r"\A(#.*\n)*", "# Abstract written by the router, with supply pins and M9 blockage from\n"
                  "# scripts/abstract_power.py\n", text)

    # Replace the supply pins by the M9 straps under the bump pads
    pins = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins[net] = fed_straps(straps.get(net, []), sources.get(net, []))
        if not pins[net]:
            sys.exit(f"abstract_power: no {net} strap under a bump pad")
        block = re.compile(rf"^  PIN {net}\n.*?^  END {net}\n", re.S | re.M)
        if not block.search(text):
            sys.exit(f"abstract_power: no PIN {net} in {args.lef}")
        text = block.sub("\n".join(pin_block(net, use, pins[net])) + "\n", text, count=1)
        print(f"abstract_power: {net} on {len(pins[net])} of {len(straps[net])} M9 straps")

    # Block M9 beside the pins, so that the top routes nothing over the block there
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        sys.exit(f"abstract_power: no OBS in {args.lef}")
    layers = re.findall(r"^    LAYER (\S+) ;\n((?:     RECT .*\n)+)", obstruction.group(1), re.M)
    if "M8" not in dict(layers):
        sys.exit("abstract_power: the abstract does not block M8")
    body = "".join(f"    LAYER {name} ;\n{rects}" for name, rects in layers if name != LAYER)
    strips = gaps(die, pins["VDD"] + pins["VSS"])
    body += f"    LAYER {LAYER} ;\n" + "\n".join(strips) + "\n"
    text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]
    print(f"abstract_power: {LAYER} blocked in {len(strips)} strips between the supply pins")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
