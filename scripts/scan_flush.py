#!/usr/bin/env python3
# Scan chain flush on the layout netlist

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TAG = "scan_flush"
CHAINS = 16


def progress(message):
    print(f"{TAG}: {message}", flush=True)


def read_chain_file(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        fields = re.findall(r"\{[^}]*\}|\S+", line)
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"cannot read chain line '{line[:60]}'")
        names = [field.strip("{}").replace("\\", "") for field in fields[2:]]
        if len(names) != int(fields[1]):
            raise ValueError(f"chain {fields[0]} lists {len(names)} flops for a length of {fields[1]}")
        chains[int(fields[0])] = names
    return chains


def trace_chain(chain, flops, instances, drivers):
    """Follow the chain's scan inputs back through buffers and inverters, counting inversions."""
    inversions = 0
    problems = []
    previous = f"scan_in[{chain}]"
    for flop in flops + [None]:
        if flop is None:
            net = f"scan_out[{chain}]"
        else:
            if flop not in instances:
                problems.append(f"flop {flop} is not in the netlist")
                return inversions, problems
            cell, pins = instances[flop]
            if not cell.startswith("SDFH"):
                problems.append(f"flop {flop} is a {cell}")
            net = pins.get("SI")
        source = None
        for _ in range(64):
            if net is None:
                break
            if net == previous and previous.startswith("scan_in"):
                source = previous
                break
            driver = drivers.get(net)
            if driver is None:
                break
            name, pin = driver
            cell = instances[name][0]
            if name == previous and pin == "QN":
                source = name
                break
            if re.match(r"(BUF|HB|CKBUF)", cell):
                net = instances[name][1].get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = instances[name][1].get("A")
            else:
                break
        if source is None:
            target = flop or f"scan_out[{chain}]"
            problems.append(f"{target} is not fed from {previous}")
            return inversions, problems
        if flop is not None:
            inversions += 1
            previous = flop
    return inversions, problems


def build_verilator(args, work, sources):
    progress("building the simulation")
    build_log = work / "build.log"
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "-O1", "-j", str(args.threads), "--top-module", "scan_flush_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
        "-Mdir", str(work / "obj"), "-o", "scan_flush", *map(str, sources)]
    build_started = time.time()
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(build_log.read_text()[-3000:])
        netlist.fail(TAG, f"the simulation did not build, see {build_log}")
    progress(f"built in {time.time() - build_started:.0f} s")
    return [str(work / "obj" / "scan_flush")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/iqit/place/iqit.def")
    parser.add_argument("--netlist", help="a Verilog netlist to take in place of the DEF's")
    parser.add_argument("--chains", default="build/iqit/place/scan_chains.txt")
    parser.add_argument("--work", default="build/iqit/checks/scan_flush")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--simulator", help="an event simulator command, to which the sources, --top and plusargs are added")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    root = netlist.ROOT
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist
    if args.netlist:
        netlist_path = Path(args.netlist).resolve()
        if not netlist_path.is_file():
            netlist.fail(TAG, f"no netlist {args.netlist}")
    else:
        if not Path(args.def_path).is_file():
            netlist.fail(TAG, f"no DEF {args.def_path}")
        netlist_path = work / "iqit.v"
        progress(f"writing the netlist of {args.def_path}")
        try:
            netlist.write_from_def(Path(args.def_path).resolve(), netlist_path, args.openroad, work / "netlist.log")
        except (RuntimeError, OSError) as error:
            netlist.fail(TAG, str(error))

    # chains
    if not Path(args.chains).is_file():
        netlist.fail(TAG, f"no chain file {args.chains}")
    try:
        chains = read_chain_file(args.chains)
    except ValueError as error:
        netlist.fail(TAG, str(error))
    if sorted(chains) != list(range(CHAINS)):
        netlist.fail(TAG, f"{args.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    progress(f"{sum(len(flops) for flops in chains.values())} flops in {CHAINS} chains, "
             f"{min(len(flops) for flops in chains.values())} to {max(len(flops) for flops in chains.values())} a chain")

    # Trace each chain for its inversions. Every SDFH flop inverts, and a repair inverter would too.
    progress(f"tracing the chains in {netlist_path.name}")
    instances = netlist.read_instances(netlist_path)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (name, pin)
    traced_faults = 0
    table = []
    for chain in range(CHAINS):
        inversions, problems = trace_chain(chain, chains[chain], instances, drivers)
        if problems:
            traced_faults += 1
            progress(f"chain {chain}: trace stops, {problems[0]}")
            inversions = len(chains[chain])
        table += [f"{len(chains[chain]):08x}", f"{inversions % 2:08x}"]
    (work / "chains.hex").write_text("\n".join(table) + "\n")

    # cell models
    models = root / "tb" / "models"
    macro_models = [models / "iqit_macro_rules.sv", *[models / f"{macro}.sv" for macro in netlist.MACROS]]
    for model in macro_models:
        if not model.is_file():
            netlist.fail(TAG, f"no macro model {model}")
    result = subprocess.run([sys.executable, str(root / "scripts" / "cell_models.py"), "--netlist", str(netlist_path),
                             "--out", str(work / "cells.v"), "--skip"] + netlist.MACROS)
    if result.returncode != 0:
        netlist.fail(TAG, "no cell models")

    # simulator
    sources = [work / "cells.v", *macro_models, netlist_path, root / "tests" / "scan" / "scan_flush_tb.sv"]
    plusargs = [f"+chains={work / 'chains.hex'}"]
    if args.simulator:
        run_command = shlex.split(args.simulator) + ["--top", "scan_flush_tb", *map(str, sources), *plusargs]
    else:
        run_command = build_verilator(args, work, sources) + plusargs + ["+verilator+rand+reset+2"]

    # shift
    progress("shifting")
    run_log = work / "run.log"
    with open(run_log, "w") as log:
        try:
            process = subprocess.Popen(run_command, cwd=work, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            netlist.fail(TAG, f"cannot start the simulator: {error}")
        verdict = None
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.startswith("SCAN FLUSH "):
                verdict = line.split()[2]
        process.wait()
    if process.returncode != 0 or verdict is None:
        netlist.fail(TAG, f"the simulation ended without a verdict, see {run_log}")

    elapsed = time.time() - started
    if verdict == "PASS" and traced_faults == 0:
        progress(f"{CHAINS} chains flushed in {elapsed:.0f} s")
        print("SCAN FLUSH PASS")
        return
    progress(f"{traced_faults} chains break in the trace, simulation {verdict}, {elapsed:.0f} s")
    print("SCAN FLUSH FAIL")
    sys.exit(1)


if __name__ == "__main__":
    main()
