#!/usr/bin/env python3
# Four-state reset check on the RTL or a netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = netlist.ROOT
TOP = "reset_xcheck_tb"
START_TOP = "reset_xcheck_start"

# Definitions and names in the kit's cell models
DEFINITION = re.compile(r"^\s*(module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)\b.*?^\s*end\1\b", re.M | re.S)
FLAVOR = re.compile(r"_(L|R|SL)$")


def progress(message):
    print(f"reset_xcheck: {message}", flush=True)


def fail(message):
    print(f"RESET XCHECK FAIL {message}", flush=True)
    sys.exit(1)


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", path.read_text(), re.M))
    return names


def write_cell_models(cells_dir, used, output):
    """Copy the kit's model of every used cell, renamed to its threshold flavor, with the kit's tables."""
    files = sorted(cells_dir.glob("*.v"))
    if not files:
        raise RuntimeError(f"no cell models in {cells_dir}")

    # Read every definition; the first of a name wins, so the kit's own files come ahead of
    # simpler copies that the folder keeps for other simulators.
    modules = {}
    primitives = {}
    for path in files:
        for match in DEFINITION.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name if kind == "primitive" else FLAVOR.sub("", name), (name, match.group(0)))

    # rename each model to the cell that the netlist names
    missing = []
    texts = []
    for cell in sorted(used):
        found = modules.get(FLAVOR.sub("", cell))
        if found is None:
            missing.append(cell)
            continue
        kit_name, text = found
        texts.append(re.sub(rf"\b{re.escape(kit_name)}\b", cell, text, count=1))
    if missing:
        raise RuntimeError(f"{len(missing)} cells without a model in {cells_dir}: {' '.join(missing[:8])}")

    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n\n")
        for _, text in primitives.values():
            handle.write(text + "\n\n")
        for text in texts:
            handle.write(text + "\n\n")
        handle.write("`endcelldefine\n")
    return len(texts)


def write_start_check(instances, output):
    """Count the netlist's flops and latches that are known before the first clock edge."""
    outputs = []
    for name, (cell, pins) in sorted(instances.items()):
        if "CLK" not in pins:
            continue
        pin = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        if pin is not None:
            outputs.append(f"{TOP}.dut.\\{name} .{pin}")
    lines = [
        "// Start state of the netlist's registers",
        "`timescale 1ns/1ps",
        f"module {START_TOP};",
        "",
        "  int known;",
        "",
        "  // count before the first rising clock edge, at 0.357 ns",
        "  initial begin",
        "    #0.1;",
        "    known = 0;",
    ]
    lines += [f"    if (!$isunknown({reference})) known++;" for reference in outputs]
    lines += [
        f'    $display("[xcheck] start: %0d of {len(outputs)} registers known", known);',
        "  end",
        "",
        "endmodule",
    ]
    output.write_text("\n".join(lines) + "\n")
    return len(outputs)


def simulate(command, log_path, timeout):
    """Run one simulation; return its exit code, or None past the time-out, and the lines it printed."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=log_path.parent, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            status = None
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("[xcheck]"):
            print(line, flush=True)
    return status, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT), help="checkout whose RTL and models are simulated")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    parser.add_argument("--netlist", help="a synthesized or layout netlist to simulate in place of the RTL")
    parser.add_argument("--cells", default=str(netlist.PLATFORM / "verilog" / "stdcell"),
                        help="folder of the kit's cell models, for the netlist's standard cells")
    parser.add_argument("--work", default="build/iqit/checks/reset_xcheck")
    parser.add_argument("--simulator", help="a four-state simulator command, to which -f FILE, --top and plusargs "
                                            "are added")
    parser.add_argument("--resets", type=int, nargs="+", default=[32, 4],
                        help="clk cycles for which both resets are asserted, one run each")
    parser.add_argument("--timeout", type=float, default=900, help="seconds for each run")
    args = parser.parse_args()
    started = time.time()
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        fail("no four-state simulator given (--simulator)")
    testbench = ROOT / "tests" / "xcheck" / f"{TOP}.sv"

    # macro models and the cells that the RTL instantiates
    models_dir = root / "tb" / "models"
    models = sorted(models_dir.glob("*.sv"))
    rules = models_dir / "iqit_macro_rules.sv"
    macro_models = [models_dir / f"{macro}.sv" for macro in netlist.MACROS]
    missing = [str(path) for path in [rules, *macro_models, testbench] if not path.is_file()]
    if missing:
        fail(f"missing models or testbench: {' '.join(missing)}")
    models = [rules] + [path for path in models if path != rules]

    tops = [TOP]
    if args.netlist:
        # netlist, its standard cells from the kit and a count of its registers at the start
        mode = "netlist"
        netlist_path = Path(args.netlist).resolve()
        if not netlist_path.is_file():
            fail(f"no netlist {args.netlist}")
        instances = netlist.read_instances(netlist_path)
        if not instances:
            fail(f"no cell instances read from {netlist_path}")
        own_models = defined_modules(models)
        used = {cell for cell, _ in instances.values()} - own_models
        cells_path = work / "cells.v"
        try:
            count = write_cell_models(Path(args.cells), used, cells_path)
        except (RuntimeError, OSError) as error:
            fail(str(error))
        registers = write_start_check(instances, work / f"{START_TOP}.sv")
        if registers == 0:
            fail(f"no flops found in {netlist_path}")
        progress(f"netlist {netlist_path}: {len(instances)} instances, {registers} flops and latches, "
                 f"{count} kit cell models, {len(own_models)} models of the testbench's own")
        sources = [*models, cells_path, netlist_path, work / f"{START_TOP}.sv", testbench]
        tops.append(START_TOP)
    else:
        # the design's files, the cell and macro models and the testbench
        mode = "RTL"
        registers = 0
        design_file = root / args.design
        if not design_file.is_file():
            fail(f"no {design_file}")
        design = json.loads(design_file.read_text())
        rtl = [root / name for name in design.get("files", [])]
        missing = [str(source) for source in rtl if not source.is_file()]
        if not rtl or missing:
            fail(f"missing sources: {' '.join(missing) or f'{args.design} lists no files'}")
        sources = [*rtl, *models, testbench]
        progress(f"RTL of {design_file}: {len(rtl)} files")
    file_list = work / "sources.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))

    # one run from an unknown start for each reset length
    problems = []
    unknown = {}
    for cycles in args.resets:
        progress(f"{mode}, both resets asserted for {cycles} cycles")
        run_started = time.time()
        command = shlex.split(args.simulator) + ["-f", str(file_list)]
        for top in tops:
            command += ["--top", top]
        command.append(f"+assert_cycles={cycles}")
        log_path = work / f"run_{mode.lower()}_{cycles}.log"
        status, lines = simulate(command, log_path, args.timeout)
        elapsed = time.time() - run_started

        # verdict of the run
        verdicts = [line for line in lines if re.match(r"\[xcheck\] (PASS|FAIL)\b", line)]
        starts = [line for line in lines if line.startswith("[xcheck] start:")]
        if status is None:
            problems.append(f"the {cycles}-cycle run ran past its {args.timeout:.0f} s limit, see {log_path}")
        elif len(verdicts) != 1:
            print("\n".join(lines[-30:]))
            problems.append(f"the {cycles}-cycle run gave {len(verdicts)} verdicts (exit {status}), see {log_path}")
        elif verdicts[0].split()[1] == "FAIL":
            names = verdicts[0].split(":", 1)[1].split() if ":" in verdicts[0] else ["(not named)"]
            unknown[cycles] = names
        elif status != 0:
            problems.append(f"the {cycles}-cycle run ended with '{verdicts[0]}' and exit {status}, see {log_path}")
        if mode == "netlist" and len(verdicts) == 1:
            known = re.match(r"\[xcheck\] start: (\d+) of (\d+) registers known", starts[0]) if len(starts) == 1 else None
            if known is None:
                problems.append(f"the {cycles}-cycle run did not count the registers at the start, see {log_path}")
            elif int(known.group(1)) != 0 or int(known.group(2)) != registers:
                problems.append(f"{known.group(1)} of {known.group(2)} registers were known at the start, "
                                f"not an unknown start")
        progress(f"{mode}, {cycles}-cycle reset: run took {elapsed:.1f} s")

    # verdict of the check
    elapsed = time.time() - started
    resets = [str(cycles) for cycles in args.resets]
    resets = " and ".join([", ".join(resets[:-1]), resets[-1]] if len(resets) > 1 else resets)
    if unknown:
        groups = {}
        for cycles, names in unknown.items():
            groups.setdefault(" ".join(names), []).append(str(cycles))
        problems[:0] = [f"unknown after the {'- and '.join(cycles)}-cycle reset{'s' if len(cycles) > 1 else ''}: {names}"
                        for names, cycles in groups.items()]
    if problems:
        fail(f"on the {mode}, " + "; ".join(problems) + f"; {elapsed:.0f} s")
    progress(f"{mode} done in {elapsed:.0f} s")
    print(f"RESET XCHECK PASS on the {mode}, resets of {resets} cycles", flush=True)


if __name__ == "__main__":
    main()
