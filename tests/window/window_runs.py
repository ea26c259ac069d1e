#!/usr/bin/env python3
# ===========================================================================
# window_runs.py    Bench runs on an RTL copy at another WINDOW
# ===========================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "gate"))

from gate_tools import ROOT, GateFailure, sram_models, write_clock_gate_model  # noqa: E402

BENCH      = "tb/twc_tb.sv"
DESIGN     = "designs/twc_top.json"
BUILD_TIME = 1800
RUN_TIME   = 600


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Every RTL file of the design is taken from the copy, whose twc_pkg.sv must
# set WINDOW to the window of the cases.

def design_sources(folder, window):
    rtl = folder / "rtl"
    sources = []
    for name in json.loads((ROOT / DESIGN).read_text())["files"]:
        path = rtl / Path(name).name
        if not path.exists():
            raise GateFailure(f"{path} is missing")
        sources.append(path)
    package = (rtl / "twc_pkg.sv").read_text()
    found = re.findall(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", package)
    if found != [str(window)]:
        raise GateFailure(f"{rtl}/twc_pkg.sv sets WINDOW to {found}, expected [{window}]")
    return sources


def run(command, log, timeout, folder):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], cwd=folder, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise GateFailure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise GateFailure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def build(folder, window, jobs):
    sources = design_sources(folder, window)
    models = folder / "models"
    models.mkdir(exist_ok=True)
    objects = folder / "verilator"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "twc_tb", "--threads", "1", "-j", str(jobs),
               "--Mdir", objects, "-o", "twc_tb",
               write_clock_gate_model(models), *sram_models(), *sources, ROOT / BENCH]
    code, seconds = run(command, folder / "build.log", BUILD_TIME, folder)
    if code != 0:
        raise GateFailure(f"verilator exited with {code}, see {folder / 'build.log'}")
    return objects / "twc_tb", seconds


# ---------------------------------------------------------------------------
# One case
# ---------------------------------------------------------------------------
# A run passes only if the bench names the case and its window, and its last
# line is BENCH PASS. A crash, a time-out or a missing case fails.

def simulate(folder, binary, name, window):
    log = folder / f"{name}.log"
    case = folder / "tests" / "cases" / f"{name}.hex"
    if not case.exists():
        return False, f"{case} is missing", 0.0
    code, seconds = run([binary, f"+test={name}", "+seed=1", "+verilator+rand+reset+2",
                         "+verilator+seed+1", "+period_ns=10"], log, RUN_TIME, folder)
    # Verilator's own report lines start with "- "
    lines = [line.rstrip() for line in log.read_text().splitlines()
             if line.strip() and not line.startswith("- ")]
    header = re.compile(rf"case {re.escape(name)} \(seed \d+\): window {window}, .*")
    failure = next((line for line in lines if line.startswith(("BENCH FAIL", "%Error"))), None)
    if failure:
        return False, failure, seconds
    if not any(header.fullmatch(line) for line in lines):
        return False, f"the bench did not read {name} at window {window}, see {log}", seconds
    if code != 0 or not lines or lines[-1] != "BENCH PASS":
        last = lines[-1] if lines else "nothing"
        return False, f"exit {code}, last line: {last}, see {log}", seconds
    return True, next(line for line in lines if header.fullmatch(line)), seconds


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bench runs on an RTL copy at another WINDOW")
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--folder", required=True,
                        help="holds rtl/ and tests/cases/, and receives the build and logs")
    parser.add_argument("--jobs", type=int, default=1, help="verilator build jobs (default 1)")
    parser.add_argument("names", nargs="+")
    options = parser.parse_args()

    folder = (ROOT / options.folder).resolve()
    label = f"w{options.window}"
    try:
        binary, built = build(folder, options.window, options.jobs)
    except GateFailure as failure:
        print(f"WINDOW-RUN FAIL {label}: {failure}")
        sys.exit(1)
    print(f"WINDOW-RUN {label} built in {built:.0f} s")

    failed = []
    for name in options.names:
        try:
            passed, message, seconds = simulate(folder, binary, name, options.window)
        except GateFailure as failure:
            passed, message, seconds = False, str(failure), 0.0
        print(f"WINDOW-RUN {'PASS' if passed else 'FAIL'} {label} {name} {seconds:.1f} s: "
              f"{message}", flush=True)
        if not passed:
            failed.append(name)
    if failed:
        print(f"WINDOW-RUN FAIL {label}: {len(failed)} of {len(options.names)} runs failed "
              f"({' '.join(failed)})")
        sys.exit(1)
    print(f"WINDOW-RUN PASS {label}: {len(options.names)} runs")


if __name__ == "__main__":
    main()
