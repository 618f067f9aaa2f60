#!/usr/bin/env python3
# Flat netlist reader and writer helpers

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MACROS = ["fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x128"]

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*\((.*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def write_from_def(def_path, out_path, openroad, log_path):
    """Write the netlist of a DEF through the open tools."""
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), MACRO_NAMES=" ".join(MACROS),
                       NETLIST_DEF=str(def_path), NETLIST_OUT=str(out_path))
    command = shlex.split(openroad) + ["-no_init", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(out_path).is_file():
        raise RuntimeError(f"netlist from {def_path} failed, see {log_path}")


def read_instances(path):
    """Return {instance: (cell, {pin: net})} of the first module in a flat netlist."""
    text = Path(path).read_text()
    start = text.find(");", text.find("module "))
    instances = {}
    for match in INSTANCE.finditer(text, start + 2):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (cell, pins)
    return instances


def fail(tag, message):
    print(f"{tag}: {message}", flush=True)
    print(f"{tag.upper().replace('_', ' ')} FAIL", flush=True)
    sys.exit(1)
