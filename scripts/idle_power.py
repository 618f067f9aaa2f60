#!/usr/bin/env python3
# Idle against workload power of the standard cells

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TAG = "idle_power"
LIMIT_PCT = 15.0
WINDOW_SLACK_NS = 2
MIN_ANNOTATED_PCT = 95.0
PORTS = {"clk", "rst_n", "s_axi_aresetn", "axi_phase", "coef_valid", "coef_ready", "coef_first", "coef_last",
         "resid_valid", "resid_ready", "resid_first", "resid_last", "s_axi_awvalid", "s_axi_awready", "s_axi_wvalid",
         "s_axi_wready", "s_axi_bvalid", "s_axi_bready", "s_axi_arvalid", "s_axi_arready", "s_axi_rvalid",
         "s_axi_rready", "scan_en", "test_mode"}
SCOPE = "iqit_tb/dut"
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}


def progress(message):
    print(f"{TAG}: {message}", flush=True)


def power_libraries():
    directory = netlist.PLATFORM / "lib" / "NLDM"
    libraries = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not found:
                netlist.fail(TAG, f"no slow-corner Liberty for {group} {flavor}")
            libraries.append(found[0])
    for macro in netlist.MACROS:
        libraries.append(directory / f"{macro}.lib")
    return libraries


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\S+) (-?\d+)", text, re.M)}


def activity_script(saif_path, window_ps, out_path):
    """Turn the testbench scope's net toggles into set_power_activity commands, nets of equal activity together.

    read_saif can't take these names, which hold the hierarchy divider. The recorder also counts one toggle
    at its first dump for every net that is high, so a net high through the window counts none.
    """
    groups = {}
    ports = {}
    inside = False
    depth = 0
    nets = 0
    with open(saif_path) as saif:
        for line in saif:
            stripped = line.strip()
            if not inside:
                if stripped == f"(INSTANCE {SCOPE.split('/')[-1]}":
                    inside = True
                continue
            if stripped.startswith("(INSTANCE"):
                break
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$", stripped)
            if not match:
                continue
            name, high, toggles = match.group(1), int(match.group(3)), int(match.group(4))
            if toggles and high >= window_ps - 1000:
                toggles -= 1
            density = float(f"{toggles / window_ps:.3g}")
            duty = round(min(high / window_ps, 1.0), 3)
            nets += 1
            if "\\[" in name or name in PORTS:
                ports[name.replace("\\", "")] = (density, duty)
            else:
                groups.setdefault((density, duty), []).append(name.replace("/", "\\/"))
    if nets == 0:
        raise ValueError(f"no nets under {SCOPE} in {saif_path}")
    with open(out_path, "w") as script:
        script.write(f"set annotated_nets {nets}\n")
        for (density, duty), names in groups.items():
            for start in range(0, len(names), 2000):
                chunk = " ".join(names[start:start + 2000])
                script.write(f"set_power_activity -pins [get_pins -of_objects [get_nets {{{chunk}}}]] "
                             f"-density {density} -duty {duty}\n")
        for name, (density, duty) in ports.items():
            script.write(f"set port [get_ports -quiet {{{name}}}]\n")
            script.write("if {[llength $port] && [get_property $port direction] eq \"input\"} "
                         f"{{set_power_activity -input_ports $port -density {density} -duty {duty}}}\n")
            script.write(f"set pins [get_pins -quiet -of_objects [get_nets -quiet {{{name}}}]]\n")
            script.write(f"if {{[llength $pins]}} {{set_power_activity -pins $pins -density {density} -duty {duty}}}\n")
    return nets, len(groups)


def stream(command, log_path, cwd, keep=lambda line: False):
    """Run a command, keep its output in a log and echo the lines asked for."""
    output = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            netlist.fail(TAG, f"cannot start {command[0]}: {error}")
        for line in process.stdout:
            log.write(line)
            output.append(line)
            if keep(line):
                print(f"  {line}", end="", flush=True)
        process.wait()
    return process.returncode, "".join(output)


def build(args, work, netlist_path, root):
    """Build the testbench on the netlist with an activity recorder, unless the same sources were built."""
    cells = work / "cells.v"
    result = subprocess.run([sys.executable, str(root / "scripts" / "cell_models.py"), "--netlist", str(netlist_path),
                             "--out", str(cells), "--skip"] + netlist.MACROS, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        netlist.fail(TAG, "no cell models")
    models = root / "tb" / "models"
    sources = [cells, models / "iqit_macro_rules.sv", *[models / f"{macro}.sv" for macro in netlist.MACROS],
               netlist_path, *[root / name for name in json.loads((root / args.design).read_text())["bench"]["files"]],
               root / "tests" / "power" / "power_main.cpp"]
    digest = hashlib.sha256()
    for source in sources:
        if not source.is_file():
            netlist.fail(TAG, f"no source {source}")
        digest.update(source.read_bytes())
    binary = work / "obj" / "power_run"
    stamp = work / "obj" / "sources.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        progress("simulation already built from these sources")
        return binary

    progress("building the testbench on the netlist")
    started = time.time()
    command = shlex.split(args.verilator) + [
        "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-depth", "2", "--trace-underscore",
        "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--top-module", "iqit_tb", "-Mdir", str(work / "obj"), "-o", "power_run", *map(str, sources)]
    code, _ = stream(command, work / "build.log", work)
    if code != 0 or not binary.is_file():
        netlist.fail(TAG, f"the simulation did not build, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    progress(f"built in {time.time() - started:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/iqit/place/iqit.def")
    parser.add_argument("--sdc", default="build/iqit/place/iqit.sdc")
    parser.add_argument("--spef", help="extracted parasitics; without them the figure is an estimate")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    parser.add_argument("--work", default="build/iqit/checks/idle_power")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--simulator", help="an event simulator command for the RTL run that finds the windows, "
                                            "to which -f FILE, --top and plusargs are added")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    root = netlist.ROOT
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.def_path, args.sdc) + ((args.spef,) if args.spef else ()):
        if not Path(path).is_file():
            netlist.fail(TAG, f"no file {path}")
    estimate = not args.spef

    # netlist
    netlist_path = work / "iqit.v"
    progress(f"writing the netlist of {args.def_path}")
    try:
        netlist.write_from_def(Path(args.def_path).resolve(), netlist_path, args.openroad, work / "netlist.log")
    except (RuntimeError, OSError) as error:
        netlist.fail(TAG, str(error))

    # Find the windows on the RTL, which runs the same cycles as the netlist.
    design = json.loads((root / args.design).read_text())
    rtl_sources = [root / name for name in design["files"]] + sorted((root / "tb" / "models").glob("*.sv"))
    rtl_sources += [root / name for name in design["bench"]["files"]]
    windows = {}
    if args.simulator:
        file_list = work / "rtl.f"
        file_list.write_text("".join(f"{source}\n" for source in rtl_sources))
        for run, (start_name, end_name) in RUNS.items():
            progress(f"finding the {run} window on the RTL")
            code, text = stream(shlex.split(args.simulator) + ["-f", str(file_list), "--top", "iqit_tb", f"+test={run}",
                                                             f"+cases={root / 'tests' / 'cases'}"],
                                work / f"rtl_{run}.log", work)
            found = figures(text)
            if code != 0 or "BENCH PASS" not in text or start_name not in found or end_name not in found:
                netlist.fail(TAG, f"the RTL {run} run gave no window, see {work / f'rtl_{run}.log'}")
            windows[run] = (found[start_name], found[end_name])
            progress(f"{run} window {found[start_name]} to {found[end_name]} ns")

    # simulate the netlist, recording each window
    binary = build(args, work, netlist_path, root)

    def simulate(run):
        start_name, end_name = RUNS[run]
        if run not in windows:
            code, text = stream([str(binary), f"+test={run}", f"+cases={root / 'tests' / 'cases'}",
                                 "+window_start_ps=18446744073709551615", "+window_end_ps=18446744073709551615",
                                 f"+saif={work / 'unused.saif'}"], work / f"window_{run}.log", work)
            found = figures(text)
            if start_name not in found or end_name not in found:
                return run, f"the netlist {run} run gave no window, see {work / f'window_{run}.log'}"
            windows[run] = (found[start_name], found[end_name])
        start, end = windows[run]
        code, text = stream([str(binary), f"+test={run}", f"+cases={root / 'tests' / 'cases'}",
                             f"+window_start_ps={start * 1000}", f"+window_end_ps={end * 1000}",
                             f"+saif={work / f'{run}.saif'}"], work / f"netlist_{run}.log", work)
        found = figures(text)
        if code != 0 or "BENCH PASS" not in text:
            return run, f"the netlist {run} run failed, see {work / f'netlist_{run}.log'}"
        recorded = re.findall(r"^\[power\] record(?:ing from|ed to) (\d+) ps", text, re.M)
        if len(recorded) != 2:
            return run, f"the netlist {run} run recorded no window"
        spans[run] = int(recorded[1]) - int(recorded[0])
        # The simulators round the testbench's real times apart by up to a nanosecond.
        if start_name not in found or end_name not in found or \
                abs(found[start_name] - start) > WINDOW_SLACK_NS or abs(found[end_name] - end) > WINDOW_SLACK_NS:
            return run, f"the netlist {run} window {found.get(start_name)} to {found.get(end_name)} ns is not the RTL's"
        return run, None

    spans = {}
    progress("running the idle and workload tests on the netlist")
    with ThreadPoolExecutor(max_workers=2) as pool:
        for run, problem in pool.map(simulate, RUNS):
            if problem:
                netlist.fail(TAG, problem)
            progress(f"{run}: {windows[run][1] - windows[run][0]} ns recorded")

    # power of each window
    environment = dict(os.environ, PLATFORM_DIR=str(netlist.PLATFORM), MACRO_NAMES=" ".join(netlist.MACROS),
                       POWER_LIBS=" ".join(map(str, power_libraries())), POWER_DEF=str(Path(args.def_path).resolve()),
                       POWER_SDC=str(Path(args.sdc).resolve()), POWER_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                       POWER_SCOPE=SCOPE)

    for run in RUNS:
        try:
            nets, groups = activity_script(work / f"{run}.saif", spans[run], work / f"{run}_activity.tcl")
        except (ValueError, OSError) as error:
            netlist.fail(TAG, str(error))
        progress(f"{run}: activity of {nets} nets in {groups} groups")

    def power(run):
        command = shlex.split(args.openroad) + ["-no_init", "-exit", str(root / "scripts" / "idle_power.tcl")]
        log_path = work / f"power_{run}.log"
        with open(log_path, "w") as log:
            result = subprocess.run(command, env=dict(environment, POWER_ACTIVITY=str(work / f"{run}_activity.tcl")),
                                    stdout=log, stderr=subprocess.STDOUT)
        return run, result.returncode, log_path.read_text()

    progress("reporting power at the slow corner")
    results = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for run, code, text in pool.map(power, RUNS):
            total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
            macro = re.search(r"^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
            pad = re.search(r"^Pad\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
            sources = dict((name, int(count)) for name, count in
                           re.findall(r"^(input|user|saif|vcd|unannotated)\s+(\d+)\s*$", text, re.M))
            if code != 0 or not total or not macro or "unannotated" not in sources:
                netlist.fail(TAG, f"no power report for {run}, see {work / f'power_{run}.log'}")
            coverage = 100.0 * (1.0 - sources["unannotated"] / max(sum(sources.values()), 1))
            if coverage < MIN_ANNOTATED_PCT:
                netlist.fail(TAG, f"{run}: activity on {coverage:.1f}% of the pins, under {MIN_ANNOTATED_PCT:.0f}%")
            cells = float(total.group(4)) - float(macro.group(4)) - (float(pad.group(4)) if pad else 0.0)
            results[run] = cells
            progress(f"{run}: standard cells {cells * 1e3:.3f} mW, macros {float(macro.group(4)) * 1e3:.3f} mW, "
                     f"activity on {coverage:.2f}% of the pins")

    ratio = 100.0 * results["idle"] / results["workload"]
    kind = "estimate from placement parasitics" if estimate else "extracted parasitics"
    passed = ratio <= LIMIT_PCT
    print(f"  idle power     {'pass' if passed else 'FAIL'}  {ratio:.1f}% of the workload's standard-cell power "
          f"({results['idle'] * 1e3:.3f} against {results['workload'] * 1e3:.3f} mW), at most {LIMIT_PCT:.0f}%, {kind}",
          flush=True)
    progress(f"done in {time.time() - started:.0f} s")
    print("IDLE POWER PASS" + (" (estimate)" if estimate else "") if passed else "IDLE POWER FAIL", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
