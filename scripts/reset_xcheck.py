#!/usr/bin/env python3
# Four-state reset check on the RTL

import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "reset_xcheck_tb"


def progress(message):
    print(f"reset_xcheck: {message}", flush=True)


def fail(message):
    progress(message)
    print("RESET XCHECK FAIL", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT), help="checkout whose RTL and models are simulated")
    parser.add_argument("--design", default="design.json", help="design description, relative to the root")
    parser.add_argument("--work", default="build/iqit/checks/reset_xcheck")
    parser.add_argument("--simulator", help="a four-state simulator command, to which -f FILE, --top and the "
                                            "testbench are added")
    args = parser.parse_args()
    started = time.time()
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        fail("no four-state simulator given (--simulator)")

    # sources: the design's files, the cell and macro models and the testbench
    design_file = root / args.design
    if not design_file.is_file():
        fail(f"no {design_file}")
    design = json.loads(design_file.read_text())
    sources = [root / name for name in design.get("files", [])]
    sources += sorted((root / "tb" / "models").glob("*.sv"))
    sources.append(ROOT / "tests" / "xcheck" / f"{TOP}.sv")
    missing = [str(source) for source in sources if not source.is_file()]
    if not design.get("files") or missing:
        fail(f"missing sources: {' '.join(missing) or f'{args.design} lists no files'}")
    file_list = work / "sources.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    progress(f"{len(sources)} files from {root}")

    # simulate
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", TOP]
    log_path = work / "run.log"
    verdict = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("[xcheck]") or line.startswith("RESET XCHECK"):
                print(line, end="", flush=True)
            if line.startswith("RESET XCHECK "):
                verdict = line.split()[2]
        process.wait()

    elapsed = time.time() - started
    if verdict == "PASS" and process.returncode == 0:
        progress(f"done in {elapsed:.0f} s")
        print("RESET XCHECK PASS", flush=True)
        return
    if verdict is None:
        print(log_path.read_text()[-2000:])
    fail(f"simulation {verdict or 'gave no verdict'}, exit {process.returncode}, {elapsed:.0f} s, see {log_path}")


if __name__ == "__main__":
    main()
