#!/usr/bin/env python3
"""Placed DEF with one macro column mirrored the wrong way."""

import argparse
import re
import sys

# Mirror about the vertical axis. Only the orientation changes, so the users stay where they were.
SWAP = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True, help="instance name of one macro of the column, unescaped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    component = re.compile(r"^(\s*-\s+)(\S+)(\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\w+)",
                           re.M)
    column_x = None
    for match in component.finditer(text):
        if match.group(2).replace("\\", "") == args.macro:
            column_x = match.group(4)
    if column_x is None:
        print(f"mirror_column: {args.macro} is not a placed component of {args.def_file}")
        return 1

    # Mirror every macro that stands at the column's x
    flipped = []

    def flip(match):
        name = match.group(2).replace("\\", "")
        if match.group(4) != column_x or match.group(6) not in SWAP or "g_macro" not in name:
            return match.group(0)
        flipped.append(f"{name} {match.group(6)} -> {SWAP[match.group(6)]}")
        return match.group(1) + match.group(2) + match.group(3) + match.group(4) + match.group(5) + SWAP[match.group(6)]

    text = component.sub(flip, text)
    with open(args.out, "w") as out:
        out.write(text)
    for line in flipped:
        print(f"mirror_column: {line}")
    print(f"mirror_column: {len(flipped)} macros at x {column_x} mirrored the wrong way in {args.out}")
    return 0 if flipped else 1


if __name__ == "__main__":
    sys.exit(main())
