#!/usr/bin/env python3
# Output ports off a flat netlist

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports made internal wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeatable")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not module:
        sys.exit(f"drop_ports: no module header in {arguments.netlist}")

    # Take the ports out of the header list
    ports = [port.strip() for port in module.group(1).split(",")]
    kept = [port for port in ports if port not in arguments.port]
    missing = sorted(set(arguments.port) - set(ports))
    if missing:
        sys.exit(f"drop_ports: {arguments.netlist} has no port {' '.join(missing)}")
    header = text[module.start():module.start(1)] + ",\n    ".join(kept) + text[module.end(1):module.end()]
    body = text[module.end():]

    # Declare each dropped port as a wire, so that its drivers stay legal and unread
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port}")

    arguments.output.write_text(text[:module.start()] + header + body)
    print(f"drop_ports: {len(arguments.port)} ports dropped, {len(kept)} kept, {arguments.output}")


if __name__ == "__main__":
    main()
