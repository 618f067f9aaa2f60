#!/usr/bin/env python3
"""Port loads and view gaps by interface."""

import argparse
import fnmatch
import os
import re
import sys

INTERFACES = ["rst_n", "s_axi_aresetn", "coef_*", "resid_*", "s_axi_*", "axi_phase", "scan_*"]


def read_capacitance(path):
    """{port: capacitance in fF} of the input pins of a Liberty view."""
    with open(path) as handle:
        text = handle.read()
    loads = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*([\d.]+);', text):
        loads[match.group(1)] = float(match.group(2))
    if not loads:
        raise ValueError(f"{path} gives no input pin capacitance")
    return loads


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, setup, hold = line.split()
            slacks[port] = (None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def interface(port):
    return next((p for p in INTERFACES if fnmatch.fnmatch(port.split("[")[0], p)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--check", required=True, help="work folder of the views' check")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    # Input pin capacitance of the slow view
    loads = read_capacitance(os.path.join(args.views, "iqit_slow.lib" if args.mode == "func" else "iqit_shift_slow.lib"))
    print(f"input pin capacitance in the slow {args.mode} view (fF)")
    print(f"  {'ports':13s} {'count':>5s} {'median':>7s} {'largest':>8s}  port")
    for pattern in INTERFACES:
        values = sorted((c, p) for p, c in loads.items() if interface(p) == pattern)
        if values:
            print(f"  {pattern:13s} {len(values):5d} {values[len(values) // 2][0]:7.2f} {values[-1][0]:8.2f}  {values[-1][1]}")

    # Gap of each port's slack through the views against the block without CRPR
    for corner, scene in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        model = read_slacks(os.path.join(args.check, f"model_{args.mode}_{corner}.tsv"))
        block = read_slacks(os.path.join(args.check, f"block_{args.mode}_{scene}_no_crpr.tsv"))
        print(f"{args.mode} {corner} views against the block at {scene} (ps): setup worse, hold better, largest")
        for pattern in INTERFACES:
            setup, hold = [], []
            for port, (model_setup, model_hold) in model.items():
                if interface(port) != pattern or port not in block:
                    continue
                block_setup, block_hold = block[port]
                if model_setup is not None and block_setup is not None:
                    setup.append((block_setup - model_setup, port))
                if model_hold is not None and block_hold is not None:
                    hold.append((model_hold - block_hold, port))
            if setup or hold:
                worst_setup = max(setup) if setup else (0.0, "-")
                worst_hold = max(hold) if hold else (0.0, "-")
                print(f"  {pattern:13s} setup {worst_setup[0]:5.1f} ({worst_setup[1]})  hold {worst_hold[0]:5.1f} ({worst_hold[1]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"port_loads: could not run: {error}")
        sys.exit(1)
